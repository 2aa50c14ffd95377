module lae_axi_checker (
  input  logic         clk,
  input  logic         rst_n,

  input  bit           pass_active,
  input  logic [3:0]   pass_kind,
  input  bit           pass_accumulate,
  input  bit           pass_rejected,
  output int           reads_outstanding,
  output int           writes_outstanding,
  output longint       handshakes,
  output int           errors,

  input  logic [3:0]   m_axi_arid,
  input  logic [39:0]  m_axi_araddr,
  input  logic [7:0]   m_axi_arlen,
  input  logic [2:0]   m_axi_arsize,
  input  logic [1:0]   m_axi_arburst,
  input  logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  input  logic [3:0]   m_axi_rid,
  input  logic [255:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,
  input  logic         m_axi_rvalid,
  input  logic         m_axi_rready,
  input  logic [3:0]   m_axi_awid,
  input  logic [39:0]  m_axi_awaddr,
  input  logic [7:0]   m_axi_awlen,
  input  logic [2:0]   m_axi_awsize,
  input  logic [1:0]   m_axi_awburst,
  input  logic         m_axi_awvalid,
  input  logic         m_axi_awready,
  input  logic [255:0] m_axi_wdata,
  input  logic [31:0]  m_axi_wstrb,
  input  logic         m_axi_wlast,
  input  logic         m_axi_wvalid,
  input  logic         m_axi_wready,
  input  logic [3:0]   m_axi_bid,
  input  logic [1:0]   m_axi_bresp,
  input  logic         m_axi_bvalid,
  input  logic         m_axi_bready
);

  timeunit 1ns;
  timeprecision 1ps;

  // outstanding bursts that the interconnect accepts (interface, AXI manager)
  localparam int MAX_READS = 128;
  localparam int MAX_WRITES = 127;
  localparam int MAX_READS_BY_ID [5] = '{128, 128, 40, 12, 12};

  // values at the previous edge
  bit           held_ar;
  logic [54:0]  last_ar;
  bit           held_aw;
  logic [54:0]  last_aw;
  bit           held_w;
  logic [288:0] last_w;
  bit           held_r;
  logic [262:0] last_r;
  bit           held_b;
  logic [5:0]   last_b;

  // bursts in flight
  int           read_lengths [16][$];
  int           read_beat [16];
  int           burst_length [$];
  int           burst_id [$];
  bit           burst_accepted [$];
  bit           burst_data_done [$];
  int           data_beat;
  int           response_count [int];

  int           low_edges;
  int           high_edges;
  bit           was_reset;

  function automatic void report(string text);
    errors++;
    if (errors <= 20) $display("ERROR %0t axi checker: %s", $realtime, text);
  endfunction

  function automatic bit read_id_allowed(logic [3:0] id);
    case (pass_kind)
      4'd1: return id == 0 || id == 1;
      4'd2: return id == 2 || id == 3 || (pass_accumulate && id == 4);
      4'd3: return id == 2 || id == 3;
      default: return 0;
    endcase
  endfunction

  function automatic bit write_id_allowed(logic [3:0] id);
    case (pass_kind)
      4'd1: return id == 0;
      4'd2: return id == 1;
      default: return 0;
    endcase
  endfunction

  function automatic void check_burst(string channel, logic [39:0] address, logic [7:0] length,
                                      logic [2:0] size, logic [1:0] burst);
    if (size != 3'd5) report($sformatf("%s size %0d, not 5", channel, size));
    if (burst != 2'b01) report($sformatf("%s burst type %0d, not INCR", channel, burst));
    if (address[4:0] != 0) report($sformatf("%s address %h not a multiple of 32", channel, address));
    if (int'(address[11:0]) + 32 * (int'(length) + 1) > 4096) begin
      report($sformatf("%s burst at %h of %0d beats crosses a 4 KB boundary", channel, address, int'(length) + 1));
    end
  endfunction

  function automatic void forget();
    held_ar = 0;
    held_aw = 0;
    held_w = 0;
    held_r = 0;
    held_b = 0;
    foreach (read_lengths[i]) begin
      read_lengths[i].delete();
      read_beat[i] = 0;
    end
    burst_length.delete();
    burst_id.delete();
    burst_accepted.delete();
    burst_data_done.delete();
    response_count.delete();
    data_beat = 0;
    reads_outstanding = 0;
    writes_outstanding = 0;
  endfunction

  initial begin
    errors = 0;
    handshakes = 0;
    low_edges = 0;
    high_edges = 0;
    was_reset = 0;
    forget();
  end

  always @(posedge clk) begin
    bit closed;
    bit relaxed;

    // the port closes two cycles after rst_n falls and reopens three cycles after it rises
    if (!rst_n) begin
      low_edges++;
      high_edges = 0;
      was_reset = 1;
    end else begin
      low_edges = 0;
      if (high_edges < 1000) high_edges++;
    end
    relaxed = !rst_n && low_edges <= 2;
    closed = (!rst_n && low_edges > 2) || (rst_n && was_reset && high_edges <= 2);

    if (!rst_n) begin
      forget();
      if (closed && (m_axi_arvalid || m_axi_awvalid || m_axi_wvalid || m_axi_rready || m_axi_bready)) begin
        report($sformatf("port not closed in reset: arvalid %b awvalid %b wvalid %b rready %b bready %b",
                         m_axi_arvalid, m_axi_awvalid, m_axi_wvalid, m_axi_rready, m_axi_bready));
      end
    end else begin
      if (closed && (m_axi_arvalid || m_axi_awvalid || m_axi_wvalid || m_axi_rready || m_axi_bready)) begin
        report("port open in the first two cycles after reset");
      end

      // valid held and payload stable until ready
      if (held_ar && (!m_axi_arvalid || last_ar != {m_axi_arid, m_axi_araddr, m_axi_arlen, m_axi_arsize})) begin
        report("read address changed or withdrawn before arready");
      end
      if (held_aw && (!m_axi_awvalid || last_aw != {m_axi_awid, m_axi_awaddr, m_axi_awlen, m_axi_awsize})) begin
        report("write address changed or withdrawn before awready");
      end
      if (held_w && (!m_axi_wvalid || last_w != {m_axi_wdata, m_axi_wstrb, m_axi_wlast})) begin
        report("write data changed or withdrawn before wready");
      end
      if (held_r && (!m_axi_rvalid || last_r != {m_axi_rid, m_axi_rdata, m_axi_rresp, m_axi_rlast})) begin
        report("memory model: read data changed or withdrawn before rready");
      end
      if (held_b && (!m_axi_bvalid || last_b != {m_axi_bid, m_axi_bresp})) begin
        report("memory model: write response changed or withdrawn before bready");
      end

      // read addresses
      if (m_axi_arvalid && m_axi_arready) begin
        handshakes++;
        check_burst("read", m_axi_araddr, m_axi_arlen, m_axi_arsize, m_axi_arburst);
        if (!pass_active) report($sformatf("read at %h with no pass running", m_axi_araddr));
        else if (pass_rejected) report("read during a rejected descriptor");
        else if (!read_id_allowed(m_axi_arid)) report($sformatf("read ID %0d in a pass of kind %0d", m_axi_arid, pass_kind));
        reads_outstanding++;
        if (reads_outstanding > MAX_READS) report($sformatf("%0d read bursts outstanding", reads_outstanding));
        read_lengths[m_axi_arid].push_back(int'(m_axi_arlen) + 1);
        if (m_axi_arid < 5 && read_lengths[m_axi_arid].size() > MAX_READS_BY_ID[m_axi_arid])
          report($sformatf("%0d read bursts of ID %0d outstanding", read_lengths[m_axi_arid].size(), m_axi_arid));
      end

      // read data, in order within an ID
      if (m_axi_rvalid && m_axi_rready) begin
        handshakes++;
        if (read_lengths[m_axi_rid].size() == 0) begin
          report($sformatf("read data for ID %0d with no read outstanding", m_axi_rid));
        end else begin
          read_beat[m_axi_rid]++;
          if (m_axi_rlast != (read_beat[m_axi_rid] == read_lengths[m_axi_rid][0])) begin
            report($sformatf("memory model: rlast %b at beat %0d of %0d", m_axi_rlast, read_beat[m_axi_rid],
                             read_lengths[m_axi_rid][0]));
          end
          if (read_beat[m_axi_rid] == read_lengths[m_axi_rid][0]) begin
            void'(read_lengths[m_axi_rid].pop_front());
            read_beat[m_axi_rid] = 0;
            reads_outstanding--;
          end
        end
      end

      // write addresses, counted from their first cycle of awvalid
      if (m_axi_awvalid && !held_aw) begin
        burst_length.push_back(int'(m_axi_awlen) + 1);
        burst_id.push_back(int'(m_axi_awid));
        burst_accepted.push_back(0);
        burst_data_done.push_back(0);
      end
      if (m_axi_awvalid && m_axi_awready) begin
        handshakes++;
        check_burst("write", m_axi_awaddr, m_axi_awlen, m_axi_awsize, m_axi_awburst);
        if (!pass_active) report($sformatf("write at %h with no pass running", m_axi_awaddr));
        else if (pass_rejected) report("write during a rejected descriptor");
        else if (!write_id_allowed(m_axi_awid)) report($sformatf("write ID %0d in a pass of kind %0d", m_axi_awid, pass_kind));
        foreach (burst_accepted[i]) begin
          if (!burst_accepted[i]) begin
            burst_accepted[i] = 1;
            break;
          end
        end
        writes_outstanding++;
        if (writes_outstanding > MAX_WRITES) report($sformatf("%0d write bursts outstanding", writes_outstanding));
      end

      // write data follows its address
      if (m_axi_wvalid && m_axi_wready) begin
        int target;
        handshakes++;
        target = -1;
        foreach (burst_data_done[i]) begin
          if (!burst_data_done[i]) begin
            target = i;
            break;
          end
        end
        if (target < 0) begin
          report("write data with no write address issued");
        end else begin
          data_beat++;
          if (m_axi_wlast != (data_beat == burst_length[target])) begin
            report($sformatf("wlast %b at beat %0d of a %0d-beat burst", m_axi_wlast, data_beat, burst_length[target]));
          end
          if (data_beat == burst_length[target]) begin
            burst_data_done[target] = 1;
            data_beat = 0;
          end
        end
      end
      while (burst_id.size() > 0 && burst_accepted[0] && burst_data_done[0]) begin
        response_count[burst_id[0]] = (response_count.exists(burst_id[0]) ? response_count[burst_id[0]] : 0) + 1;
        void'(burst_length.pop_front());
        void'(burst_id.pop_front());
        void'(burst_accepted.pop_front());
        void'(burst_data_done.pop_front());
      end

      // write responses
      if (m_axi_bvalid && m_axi_bready) begin
        handshakes++;
        if (!response_count.exists(int'(m_axi_bid)) || response_count[int'(m_axi_bid)] == 0) begin
          report($sformatf("write response for ID %0d with no finished write burst", m_axi_bid));
        end else begin
          response_count[int'(m_axi_bid)]--;
          writes_outstanding--;
        end
      end

      held_ar = m_axi_arvalid && !m_axi_arready;
      last_ar = {m_axi_arid, m_axi_araddr, m_axi_arlen, m_axi_arsize};
      held_aw = m_axi_awvalid && !m_axi_awready;
      last_aw = {m_axi_awid, m_axi_awaddr, m_axi_awlen, m_axi_awsize};
      held_w = m_axi_wvalid && !m_axi_wready;
      last_w = {m_axi_wdata, m_axi_wstrb, m_axi_wlast};
      held_r = m_axi_rvalid && !m_axi_rready;
      last_r = {m_axi_rid, m_axi_rdata, m_axi_rresp, m_axi_rlast};
      held_b = m_axi_bvalid && !m_axi_bready;
      last_b = {m_axi_bid, m_axi_bresp};
    end
  end

endmodule
