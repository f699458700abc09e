Pin plan of the lane's north edge
=================================

In release 1.0 the lane's 913 color-cache pins were placed by the pin
placer before any cell had a place, with the region ``top:*`` as the only
rule. It grouped the eight copies of each clear-color bit but put the groups
and the links in no order (``cc_col_data`` bits 52, 24, 41, 57, 10, ...), so
the color cache would have had to unscramble about 900 wires over each lane.
We wrote the order from the data flow and compared candidates inside the
lane at placement and global route, and the survivors through detailed
routing, each from the same synthesized netlist at 4 threads.

Order
-----

The links lie in the interface's order (rd, rdata, wb, col) and each field
in ascending bit order, so that the color cache's channel meets them without
a crossing. ``cc_col_data`` was tried in bit order and with the eight copies
of each bit side by side. The release 1.0 placer had put the data links
(rdata, wb and the addresses) over x = 20 to 49 um, above the column between
the SRAM stacks where the fetch and write-back logic sits, and the static
clear color around them. Every plan that moved the data links far from that
column overflowed at global route or cost cells.

Candidates
----------

Slack is the flow's own (SS setup, FF hold) after routing, in ps; wire is
global-route wire length in um. "interface" is rd, rdata, wb, col from west
to east; "reversed" is col, wb, rdata, rd.

.. list-table::
   :header-rows: 1

   * - run
     - links
     - col_data
     - layers, pitch (um)
     - global route
     - detailed route
     - setup
     - hold
     - util
     - cells
   * - R10
     - pin placer
     - copies, no order
     - M3, M5
     - 161,774
     - 0, 58 s
     - +38.5
     - +18.5
     - 52.9%
     - 11,475
   * - P1
     - interface
     - copies
     - M3 0.144, M5 0.144
     - overflow
     -
     -
     -
     -
     -
   * - P2
     - interface
     - bit order
     - M3 0.144, M5 0.144
     - overflow
     -
     -
     -
     -
     -
   * - P3
     - reversed
     - copies
     - M3 0.144, M5 0.144
     - 169,177
     - 0, 195 s
     - +37.2
     - +17.8
     - 53.7%
     - 11,713
   * - P4
     - reversed
     - bit order
     - M3 0.144, M5 0.144
     - overflow
     -
     -
     -
     -
     -
   * - P5
     - reversed
     - copies
     - M3 0.072
     - 169,364
     - stopped, 133 left after 7 min
     -
     -
     -
     -
   * - P6
     - interface
     - copies
     - M3 0.072, M5 0.096
     - 167,181
     - 0, 112 s
     - +50.6
     - +15.5
     - 52.4%
     - 11,156
   * - P7
     - interface
     - bit order
     - M3 0.072, M5 0.096
     - 164,089
     - 0, 380 s
     - +31.2
     - +10.0
     - 51.8%
     - 11,032
   * - P8
     - interface
     - copies
     - as P6, clear of strap stacks
     - 167,099
     - 0, 82 s
     - +29.9
     - +15.7
     - 52.6%
     - 11,264
   * - P9
     - interface
     - copies
     - M3 0.108, M5 0.144, middle
     - 168,525
     - 0, 91 s
     - +6.8
     - +15.3
     - 52.9%
     - 11,358
   * - P10
     - interface
     - copies
     - M3 0.108, M5 0.144, east
     - 167,601
     - 0, 124 s
     - +38.3
     - +1.2
     - 52.3%
     - 11,139

At a pitch of 0.144 um on both layers the links fill the whole edge. In the
interface's order the data links then sit over the metadata stack in the
west (P1, P2), and 986 nets had to cross the column between the stacks,
where the router counts 961 tracks::

  [WARNING GRT-1285] 986 nets must cross the edge of the area from (16.5, 0.0)
  to (40.5, 41.6) um, but at these settings the router counts 961 tracks

Reversed, the data links sit over the tile-buffer SRAMs (P3) and route, but
their wires run back west along the north band and the lane grew by 238
cells. M3 alone (P5) did not converge in detailed routing. Bit order for the
clear color (P2, P4, P7) spreads each clear-color register's eight loads
over the whole edge; it overflowed at the wider pitches and took three times
as long to route at the dense one. The copies side by side won at every
pitch.

At every second track (P6, P8) the 913 pins fill the middle 39 um and the
data links sit over the column. The lane was the best of all, but the top's
port buffers, one beside each port, then crowd the six rows above each lane
(200 to 215 cells in each 10 um, against 140 in release 1.0). With P8's lane
the top's detailed route ended with 8 violations at the lanes' pins
(``more nets than tracks`` at y = 206.1 um) and its setup at -7.2 ps.

Every third track of M3 and of M5 (P9, P10) spreads the pins over 61 um.
Set in the middle (P9), the rd link lies at x = 6.8 um and cc_rd_ready misses
the fetch logic (+6.8 ps). Set at the east end (P10), rd starts at 12.7 um,
the data links end at 34.4 um, and the top with that lane routed clean at
+28.1 ps with about 150 cells in each 10 um above the lanes. P10 is the plan.
No M3 or M5 pin stands over a pair of the lane's M5 straps, whose via stacks
land M3 and M4 pads under them; P6 had 16 M3 pins above those pads.

Hold after routing
------------------

P10's lane held at +1.2 ps at FF on ``cfg_fmask_base[3]`` into its register.
The repair on global routes had left it at +15.8 ps with one BUFx2, which it
read at 43.9 ps against 32.9 ps once extracted, and three more ps went to the
clock skew. The other weak endpoints were configuration inputs too, long
wires from the south pins to registers near the north band. A larger margin
on global routes did not reach them (24 ps: 474 hold cells and +5.9 ps;
21 ps: 154 cells and +7.9 ps). The flow now has a hold stage after detailed
routing: the routed block is extracted in a session of its own, and
endpoints under a final margin (12 ps in the lane, 8 ps in fce_order and the
top) get hold cells by ECO, with the rest of the block locked and only the
changed nets routed again.

Chain ends
----------

With the new lane the top's worst paths were the lanes' scan outputs in the
functional mode (-0.9 ps), because chain 1 of the lane ended at y = 88 um and
its output buffer drove 88 um of wire to the south pin. Each chain now ends
at whichever of its two ends lies nearer its scan output.

Result
------

==========  ===================  ===================
            release 1.0 (R10)    pin plan (P10 with
                                 hold stage, chains)
==========  ===================  ===================
lane setup  +38.5 ps             +28.7 ps
lane hold   +18.5 ps             +19.1 ps
lane util   52.9%                52.8%
lane cells  11,475               11,356
top setup   +8.8 ps              +12.0 ps
top hold    +12.4 ps             +12.8 ps
top DRC     0                    0
==========  ===================  ===================

These are the flow's own figures. The sign-off figures of the new layout
come from run R11.
