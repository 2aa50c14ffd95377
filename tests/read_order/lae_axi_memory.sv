module lae_axi_memory (
  input  logic         clk,
  input  logic         rst_n,

  input  int           stall_percent,
  input  int           latency_min,
  input  int           latency_max,
  input  bit           reorder,
  input  int           b_delay_min,
  input  int           b_delay_max,
  input  int           slow_id,
  input  int           slow_min,
  input  int           slow_max,
  input  int           hold_wait,
  input  int           write_pause,
  input  int unsigned  seed,
  input  int           read_errors_wanted,
  input  int           write_errors_wanted,
  input  int           pass_serial,
  output int           read_errors_done,
  output int           write_errors_done,
  output int           errors,

  input  logic [3:0]   m_axi_arid,
  input  logic [39:0]  m_axi_araddr,
  input  logic [7:0]   m_axi_arlen,
  input  logic         m_axi_arvalid,
  output logic         m_axi_arready,
  output logic [3:0]   m_axi_rid,
  output logic [255:0] m_axi_rdata,
  output logic [1:0]   m_axi_rresp,
  output logic         m_axi_rlast,
  output logic         m_axi_rvalid,
  input  logic         m_axi_rready,
  input  logic [3:0]   m_axi_awid,
  input  logic [39:0]  m_axi_awaddr,
  input  logic [7:0]   m_axi_awlen,
  input  logic         m_axi_awvalid,
  output logic         m_axi_awready,
  input  logic [255:0] m_axi_wdata,
  input  logic [31:0]  m_axi_wstrb,
  input  logic         m_axi_wlast,
  input  logic         m_axi_wvalid,
  output logic         m_axi_wready,
  output logic [3:0]   m_axi_bid,
  output logic [1:0]   m_axi_bresp,
  output logic         m_axi_bvalid,
  input  logic         m_axi_bready
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;

  // storage and expectations, keyed by 32-byte line
  logic [255:0] storage [longint unsigned];
  logic [31:0]  written_mask [longint unsigned];
  int           written_pass [longint unsigned];
  logic [255:0] expected_data [longint unsigned];
  logic [31:0]  expected_mask [longint unsigned];

  longint       cycle;
  int unsigned  random_state;
  int           next_tag;
  int           pause_serial;
  longint       pause_end;

  // +read_order=id0, id1, oldest, newest or roundrobin: which ID's due beat goes first, with each
  // ID's bursts in order; roundrobin takes the IDs in turn from the one after the last beat's
  string        read_order;
  int           last_read_id = 0;

  // read bursts in arrival order
  int           read_tag [$];
  int           read_id [$];
  longint unsigned read_line [$];
  int           read_beats [$];
  int           read_beat [$];
  longint       read_due [$];
  longint       read_arrival [$];
  logic [1:0]   read_resp [$];

  // write bursts in address order, then their responses
  int           write_id [$];
  longint unsigned write_line [$];
  int           write_beats [$];
  int           write_beat [$];
  logic [1:0]   write_resp [$];
  logic [255:0] early_data [$];
  logic [31:0]  early_strobe [$];
  int           response_id [$];
  logic [1:0]   response_resp [$];
  longint       response_due [$];

  // output shadows, copied to the ports with nonblocking assignments
  bit           r_valid;
  int           r_tag;
  logic [3:0]   r_id;
  logic [255:0] r_data;
  logic [1:0]   r_resp;
  logic         r_last;
  bit           b_valid;
  logic [3:0]   b_id;
  logic [1:0]   b_resp;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic bit chance(int percent);
    return (next_random() % 100) < percent;
  endfunction

  function automatic int between(int low, int high);
    if (high <= low) return low;
    return low + int'(next_random() % unsigned'(high - low + 1));
  endfunction

  function automatic void report(string text);
    errors++;
    $display("ERROR %0t axi memory: %s", $realtime, text);
  endfunction

  // backdoor access for the testbench
  function automatic void clear();
    storage.delete();
    written_mask.delete();
    written_pass.delete();
    expected_data.delete();
    expected_mask.delete();
  endfunction

  function automatic void load_line(longint unsigned address, logic [255:0] data);
    storage[address >> 5] = data;
  endfunction

  function automatic logic [255:0] peek_line(longint unsigned address);
    if (storage.exists(address >> 5)) return storage[address >> 5];
    return '0;
  endfunction

  function automatic void expect_line(longint unsigned address, logic [255:0] data, logic [31:0] mask);
    expected_data[address >> 5] = data;
    expected_mask[address >> 5] = mask;
  endfunction

  function automatic int compare_lines(bit anywrite);
    longint unsigned line;
    logic [255:0] actual;
    logic [31:0] missing;
    int failures;
    failures = 0;
    if (expected_data.first(line) != 0) begin
      do begin
        // written out as if/else: a conditional on a missing key of a wide
        // associative array returns its randomized default in the simulator
        if (storage.exists(line)) actual = storage[line];
        else actual = '0;
        for (int i = 0; i < 32; i++) begin
          if (expected_mask[line][i] && actual[8*i +: 8] !== expected_data[line][8*i +: 8]) begin
            failures++;
            if (failures <= 8) begin
              $display("ERROR %0t memory line %h byte %0d: got %h, expected %h (line got %h expected %h)",
                       $realtime, 40'(line << 5), i, actual[8*i +: 8], expected_data[line][8*i +: 8],
                       actual, expected_data[line]);
            end
            break;
          end
        end
        missing = expected_mask[line] & ~(written_mask.exists(line) ? written_mask[line] : 32'h0);
        if (missing != 0) begin
          failures++;
          if (failures <= 8) begin
            $display("ERROR %0t memory line %h: checked bytes %h were never written", $realtime, 40'(line << 5), missing);
          end
        end
      end while (expected_data.next(line) != 0);
    end
    if (!anywrite && written_mask.first(line) != 0) begin
      do begin
        if (!expected_mask.exists(line)) begin
          failures++;
          if (failures <= 8) begin
            $display("ERROR %0t memory line %h written (strobes %h) outside the checked lines",
                     $realtime, 40'(line << 5), written_mask[line]);
          end
        end else if ((written_mask[line] & ~expected_mask[line]) != 0) begin
          failures++;
          if (failures <= 8) begin
            $display("ERROR %0t memory line %h: strobes %h outside the checked bytes %h",
                     $realtime, 40'(line << 5), written_mask[line], expected_mask[line]);
          end
        end
      end while (written_mask.next(line) != 0);
    end
    errors += failures;
    return failures;
  endfunction

  function automatic logic [1:0] error_code(int count);
    return (count % 2 == 0) ? SLVERR : DECERR;
  endfunction

  function automatic void commit_beat(longint unsigned line, logic [255:0] data, logic [31:0] strobe);
    logic [255:0] value;
    if (strobe == 0) return;
    if (written_pass.exists(line) && written_pass[line] == pass_serial) begin
      report($sformatf("line %h written twice in pass %0d", 40'(line << 5), pass_serial));
    end
    written_pass[line] = pass_serial;
    // written out as if/else: a conditional on a missing key of a wide
    // associative array returns its randomized default in the simulator
    if (storage.exists(line)) value = storage[line];
    else value = '0;
    for (int i = 0; i < 32; i++) begin
      if (strobe[i]) value[8*i +: 8] = data[8*i +: 8];
    end
    storage[line] = value;
    written_mask[line] = (written_mask.exists(line) ? written_mask[line] : 32'h0) | strobe;
  endfunction

  function automatic void write_beat_in(logic [255:0] data, logic [31:0] strobe);
    int target;
    target = -1;
    foreach (write_beat[i]) begin
      if (write_beat[i] < write_beats[i]) begin
        target = i;
        break;
      end
    end
    if (target < 0) begin
      early_data.push_back(data);
      early_strobe.push_back(strobe);
      return;
    end
    commit_beat(write_line[target] + longint'(write_beat[target]), data, strobe);
    write_beat[target]++;
    if (write_beat[target] == write_beats[target]) begin
      response_id.push_back(write_id[target]);
      response_resp.push_back(write_resp[target]);
      response_due.push_back(cycle + longint'(between(b_delay_min, b_delay_max)));
      write_id.delete(target);
      write_line.delete(target);
      write_beats.delete(target);
      write_beat.delete(target);
      write_resp.delete(target);
    end
  endfunction

  // oldest entry of its ID whose time has come; with hold_wait, also held until a later burst of
  // its ID is due (or hold_wait cycles), so that bursts on both sides of a request pause meet
  function automatic bit read_ready_head(int index);
    if (read_due[index] > cycle) return 0;
    if (hold_wait > 0 && cycle - read_arrival[index] < longint'(hold_wait)) begin
      bit later;
      later = 0;
      for (int j = index + 1; j < read_tag.size(); j++) begin
        if (read_id[j] == read_id[index] && read_due[j] <= cycle) later = 1;
      end
      if (!later) return 0;
    end
    for (int j = 0; j < index; j++) begin
      if (read_id[j] == read_id[index]) return 0;
    end
    return 1;
  endfunction

  function automatic bit response_ready_head(int index);
    if (response_due[index] > cycle) return 0;
    for (int j = 0; j < index; j++) begin
      if (response_id[j] == response_id[index]) return 0;
    end
    return 1;
  endfunction

  function automatic int order_rank(int index);
    case (read_order)
      "id0": return read_id[index];
      "id1": return read_id[index] == 1 ? -1 : read_id[index];
      "roundrobin": return (read_id[index] - last_read_id + 15) % 16;
      default: return 0;
    endcase
  endfunction

  // A beat is chosen each cycle, so a burst of one ID can be split by beats of another.
  // Bursts due at the same cycle go in arrival order.
  function automatic int pick_ordered();
    int chosen;
    chosen = -1;
    foreach (read_tag[i]) begin
      if (!read_ready_head(i)) continue;
      if (chosen < 0) begin
        chosen = i;
      end else if (read_order == "oldest") begin
        if (read_due[i] < read_due[chosen]) chosen = i;
      end else if (read_order == "newest") begin
        if (read_due[i] > read_due[chosen]) chosen = i;
      end else if (order_rank(i) < order_rank(chosen)) begin
        chosen = i;
      end
    end
    return chosen;
  endfunction

  function automatic int pick_read();
    int candidates [$];
    if (read_tag.size() == 0) return -1;
    if (read_order != "") return pick_ordered();
    if (!reorder && hold_wait == 0) return read_ready_head(0) ? 0 : -1;
    if (!reorder) begin
      // a held burst lets the other IDs pass
      foreach (read_tag[i]) begin
        if (read_ready_head(i)) return i;
      end
      return -1;
    end
    foreach (read_tag[i]) begin
      if (read_ready_head(i)) begin
        if (r_tag == read_tag[i] && chance(50)) return i;
        candidates.push_back(i);
      end
    end
    if (candidates.size() == 0) return -1;
    return candidates[next_random() % candidates.size()];
  endfunction

  function automatic int pick_response();
    int candidates [$];
    if (response_id.size() == 0) return -1;
    if (!reorder) return response_ready_head(0) ? 0 : -1;
    foreach (response_id[i]) begin
      if (response_ready_head(i)) candidates.push_back(i);
    end
    if (candidates.size() == 0) return -1;
    return candidates[next_random() % candidates.size()];
  endfunction

  function automatic void drop_all();
    read_tag.delete();
    read_id.delete();
    read_line.delete();
    read_beats.delete();
    read_beat.delete();
    read_due.delete();
    read_arrival.delete();
    read_resp.delete();
    write_id.delete();
    write_line.delete();
    write_beats.delete();
    write_beat.delete();
    write_resp.delete();
    early_data.delete();
    early_strobe.delete();
    response_id.delete();
    response_resp.delete();
    response_due.delete();
    r_valid = 0;
    r_tag = -1;
    b_valid = 0;
  endfunction

  initial begin
    cycle = 0;
    next_tag = 0;
    pause_serial = 0;
    pause_end = 0;
    r_valid = 0;
    r_tag = -1;
    b_valid = 0;
    read_errors_done = 0;
    write_errors_done = 0;
    errors = 0;
    m_axi_arready = 0;
    m_axi_awready = 0;
    m_axi_wready = 0;
    m_axi_rvalid = 0;
    m_axi_bvalid = 0;
    m_axi_rid = 0;
    m_axi_rdata = 0;
    m_axi_rresp = 0;
    m_axi_rlast = 0;
    m_axi_bid = 0;
    m_axi_bresp = 0;
    if (!$value$plusargs("read_order=%s", read_order)) read_order = "";
    if (read_order != "" && read_order != "id0" && read_order != "id1" && read_order != "oldest" && read_order != "newest"
        && read_order != "roundrobin") begin
      $fatal(1, "+read_order=%s is not id0, id1, oldest, newest or roundrobin", read_order);
    end
  end

  always @(posedge clk) begin
    int index;
    if (cycle == 0) begin
      random_state = seed ^ 32'h5bd1e995;
      if (random_state == 0) random_state = 1;
    end
    cycle++;

    // the interconnect is reset with the core and drops every transaction
    if (!rst_n) begin
      drop_all();
      m_axi_arready <= 0;
      m_axi_awready <= 0;
      m_axi_wready <= 0;
      m_axi_rvalid <= 0;
      m_axi_bvalid <= 0;
    end else begin

      // read addresses
      if (m_axi_arvalid && m_axi_arready) begin
        longint unsigned first;
        logic [1:0] resp;
        first = longint'(m_axi_araddr) >> 5;
        resp = OKAY;
        if (read_errors_done < read_errors_wanted) begin
          resp = error_code(read_errors_done);
          read_errors_done++;
        end
        for (int beat = 0; beat <= int'(m_axi_arlen); beat++) begin
          if (written_pass.exists(first + longint'(beat)) && written_pass[first + longint'(beat)] == pass_serial) begin
            report($sformatf("pass %0d reads line %h after writing it", pass_serial, 40'((first + longint'(beat)) << 5)));
            break;
          end
        end

        // A line never loaded or written lies outside every array of the case. Its read is failed
        // here because the zeros returned for it can give the right results from a wrong address.
        for (int beat = 0; beat <= int'(m_axi_arlen); beat++) begin
          if (!storage.exists(first + longint'(beat))) begin
            report($sformatf("pass %0d reads line %h, outside every array of the case (burst at %h, ID %0d)",
                             pass_serial, 40'((first + longint'(beat)) << 5), m_axi_araddr, m_axi_arid));
            break;
          end
        end
        read_tag.push_back(next_tag);
        read_id.push_back(int'(m_axi_arid));
        read_line.push_back(first);
        read_beats.push_back(int'(m_axi_arlen) + 1);
        read_beat.push_back(0);
        if (int'(m_axi_arid) == slow_id) read_due.push_back(cycle + longint'(between(slow_min, slow_max)) - 1);
        else read_due.push_back(cycle + longint'(between(latency_min, latency_max)) - 1);
        read_arrival.push_back(cycle);
        read_resp.push_back(resp);
        next_tag++;
      end

      // read data
      if (r_valid && m_axi_rready) begin
        r_valid = 0;
        foreach (read_tag[i]) begin
          if (read_tag[i] == r_tag) begin
            read_beat[i]++;
            if (read_beat[i] == read_beats[i]) begin
              read_tag.delete(i);
              read_id.delete(i);
              read_line.delete(i);
              read_beats.delete(i);
              read_beat.delete(i);
              read_due.delete(i);
              read_arrival.delete(i);
              read_resp.delete(i);
              r_tag = -1;
            end
            break;
          end
        end
      end
      if (!r_valid && !chance(stall_percent)) begin
        index = pick_read();
        if (index >= 0) begin
          longint unsigned line;
          line = read_line[index] + longint'(read_beat[index]);
          r_valid = 1;
          r_tag = read_tag[index];
          r_id = 4'(read_id[index]);
          last_read_id = read_id[index];
          r_resp = read_resp[index];
          r_last = (read_beat[index] + 1 == read_beats[index]);
          // written out as if/else: a conditional on a missing key of a wide
          // associative array returns its randomized default in the simulator
          if (storage.exists(line)) r_data = storage[line];
          else r_data = '0;
        end
      end

      // write addresses, then data, so that data waiting for its address finds it
      if (m_axi_awvalid && m_axi_awready) begin
        logic [1:0] resp;
        resp = OKAY;
        if (write_errors_done < write_errors_wanted) begin
          resp = error_code(write_errors_done);
          write_errors_done++;
        end
        write_id.push_back(int'(m_axi_awid));
        write_line.push_back(longint'(m_axi_awaddr) >> 5);
        write_beats.push_back(int'(m_axi_awlen) + 1);
        write_beat.push_back(0);
        write_resp.push_back(resp);
        while (early_data.size() > 0 && write_beat[write_beat.size() - 1] < write_beats[write_beats.size() - 1]) begin
          write_beat_in(early_data.pop_front(), early_strobe.pop_front());
        end
      end
      if (m_axi_wvalid && m_axi_wready) begin
        write_beat_in(m_axi_wdata, m_axi_wstrb);
      end

      // write responses
      if (b_valid && m_axi_bready) begin
        b_valid = 0;
      end
      if (!b_valid && !chance(stall_percent)) begin
        index = pick_response();
        if (index >= 0) begin
          b_valid = 1;
          b_id = 4'(response_id[index]);
          b_resp = response_resp[index];
          response_id.delete(index);
          response_resp.delete(index);
          response_due.delete(index);
        end
      end

      // write addresses held off for the first write_pause cycles of every pass
      if (write_pause > 0 && pass_serial != pause_serial) begin
        pause_serial = pass_serial;
        pause_end = cycle + longint'(write_pause);
      end

      m_axi_arready <= !chance(stall_percent);
      m_axi_awready <= !chance(stall_percent) && cycle >= pause_end;
      m_axi_wready <= !chance(stall_percent);
      m_axi_rvalid <= r_valid;
      m_axi_rid <= r_id;
      m_axi_rdata <= r_data;
      m_axi_rresp <= r_resp;
      m_axi_rlast <= r_last;
      m_axi_bvalid <= b_valid;
      m_axi_bid <= b_id;
      m_axi_bresp <= b_resp;
    end
  end

endmodule
