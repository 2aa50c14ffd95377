Run route-2: macros on the M4 grid
==================================

Run route-1 routed clean, but its floorplan failed the rows-beside-macros
rule. A first trial abutted the stacked memories and hung the columns from
the north edge on the M4 grid: the check passed, but the router reported
six M4 spacing violations where the lower memory's edge pins meet the upper
memory::

  violation type: Metal Spacing
    srcs: net:_013704_ inst:u_sad.u_coarse_mem.u_ram
    bbox = (16.6960, 101.9040) - (16.7200, 101.9520) on Layer M4

The memories now stand on the M4 grid five pitches (0.24 um, less than a
row) apart. That floorplan routed clean, but placement moved the 40-bit
address walk of the current-block fetch to -91.1 ps. Its split and row
tests sat in front of the adder. The RTL now sums the four candidate
addresses in parallel and selects one.

==================================  ===========  ===========  ===========
Figure                              Abutting     0.24 um gap  + RTL fix
==================================  ===========  ===========  ===========
placed setup WNS at SS              0.0 ps       -91.1 ps     -43.9 ps
placed setup TNS                    0            -689.7 ps    -95.8 ps
routed setup WNS at SS              +47.4 ps     -23.1 ps     +28.5 ps
routed hold at FF                   +7.2 ps      +9.7 ps      +10.7 ps
router violations                   6            0            0
floorplan check                     pass         pass         pass
==================================  ===========  ===========  ===========

The last column is commit a04c664 from a clean clone: 54,341 standard
cells, a die of 216.5 by 143.1 um at 52.00%, a south band of 58.8 um, 1,128
of 3,383 M7 tracks blocked, and chains of 897 flops on ``clk`` and 120 on
``pclk``. The clock tree has 42.2 ps of spread at SS, the worst clock-pin
slew is 42.8 ps at TT, and no port register lies more than 30 ps from the
mean. Global route overflows 8 tracks on 8 edges against the reserve, with
none short of tracks. There are no antenna violations.

The placed worst path is still the address walk
(``u_fetch.u_current.pair_addr[39]``, -43.9 ps). After routing the
worst paths are the SAD engines' row sums, fed by the 64-bit current row
that fans out to every engine. These are the layout tool's figures, not
sign-off's; the full sign-off has not been run.
