Runs
====

The runs below are those whose figures the specification and the README use. Slack is setup slack at
the slow corner in ``func`` with 22 ps of uncertainty and 5% OCV (10% on the SRAMs). Placed figures
use placement-estimated wires and ideal clocks unless the row says global routes. No run has reached
detailed routing in the first table. The second table holds the routed runs. The SRAM paths in every row
rest on the typical-only SRAM view.

Runs by stage
-------------

=========  ==================================  ===========  ==========  ===========  ==========  ================  ========================  ===================
Level      Run                                 Stage        Setup WNS   Setup TNS    Hold WNS    Overflow          Cells, area               RTL
=========  ==================================  ===========  ==========  ===========  ==========  ================  ========================  ===================
engine     first synthesis, 4 contexts         synthesis    n/a         n/a          n/a         n/a               34,171, 10,290 um2        before b41301a
engine     sizing, 3 contexts                  synthesis    n/a         n/a          n/a         n/a               30,970, 9,742 um2         not recorded
engine     sizing, 5 contexts                  synthesis    n/a         n/a          n/a         n/a               37,031, 10,830 um2        c2961ff
engine     4 contexts                          clock tree   +56.1 ps    0            +5.9 ps     none              45,911, die 189.2 x 94.5  before b41301a
engine     5 contexts                          clock tree   positive    0            +5.4 ps     none              49,434, die 194.0 x 96.9  c2961ff
top        first synthesis, engines as boxes   synthesis    n/a         n/a          n/a         n/a               37,943                    before b56bbed
top        with the 12-beat router buffers     synthesis    n/a         n/a          n/a         n/a               58,487                    after b56bbed
top        stand-in engine abstract            placement    -93 ps      n/a          n/a         not recorded      not recorded              before 8f28596
top        real engine views                   placement    -152.6 ps   -3,459 ps    n/a         not recorded      not recorded              before 8f28596
top        pins in the engines' bands          placement    -13.3 ps    -29.2 ps     n/a         none              87,144, 18,270 um2        before d272f27
top        same, on global routes              global rt.   -242 ps     -115 ns      n/a         none              87,144                    before d272f27
top        after the bus split                 synthesis    -216 ps     -20.0 ns     n/a         n/a               62,177, 116,202 um2       efac469
top        after the bus split                 placement    0.0 ps      0            -0.4 ps     n/a               92,217, 18,714 um2        efac469
top        after the bus split, global routes  global rt.   -301 ps     -67.6 ns     n/a         none, 13% > 100%  92,217                    efac469
top        run H8, port slices                 placement    -19.1 ps    -27.7 ps     -2.0 ps     195 tracks        109,682, 21,748 um2       bedecb7
top        run H9, slice selects, phase regs   placement    -121.1 ps   -131.9 ps    -0.8 ps     not read          111,164, 22,034 um2       49750b0
top        run H12, edge box, engine pins      placement    0.0 ps      0            -1.5 ps     not read          112,527, 21,645 um2       83a2196
=========  ==================================  ===========  ==========  ===========  ==========  ================  ========================  ===================

Routed runs
-----------

=========  ==================================  ===========  ==========  ===========  ==========  ================  ========================  ===================
Level      Run                                 Stage        Setup WNS   Setup TNS    Hold WNS    Overflow, DRC     Cells, SLVT               RTL
=========  ==================================  ===========  ==========  ===========  ==========  ================  ========================  ===================
engine     final layout                        sign-off     +35.3 ps    0            +9.4 ps     0, 0              54,365, 0.9%              63f8372
top        run E, 108 um spine                 global rt.   -189.8 ps   not kept     n/a         none              not kept                  RTL of 5333208       
top        run G                               global rt.   -197.8 ps   -105 ns      -2.7 ps     1,992 tracks      not kept                  7a5ab03
top        run G                               routed       -209.1 ps   -104 ns      -0.4 ps     243,843 markers   165,883, 24.8%            7a5ab03
top        run H2, spread placement            global rt.   -125.9 ps   -47.8 ns     +8.3 ps     476 tracks        not read                  b99c001
top        run H2                              routed, ECO  -51.2 ps    -6.2 ns      +10.0 ps    1 marker          177,262, 10.8%            b99c001
top        run H5, strap halo                  routed, ECO  -58.2 ps    -6.2 ns      +8.1 ps     0 markers         181,073, 9.9%             b99c001
top        run H6, test-net ECO                sign-off     -63.3 ps    -6.4 ns      met         0 markers         181,243, 10.0%            b99c001
top        run H7, new upper grid and bumps    sign-off     -50.3 ps    -5.7 ns      -5.6 ps     0 markers         181,330, 9.4%             b99c001
top        run H7b, scan-input delay cells     sign-off     -49.8 ps    -5.4 ns      +8.6 ps     not checked       181,490, 9.4%             b99c001
top        run H8, port slices                 routed, ECO  -25.7 ps    -1.23 ns     +4.5 ps     552 tracks, 0     247,979, 10.5%            bedecb7
top        run H9                              routed, ECO  +3.1 ps     0            +8.0 ps     0                 220,193, 8.6%             49750b0
top        run H9                              sign-off     -9.8 ps     -0.76 ns     +7.8 ps     0, M4.W.3 only    220,193, 8.6%             49750b0
top        run H10, second supply grid         routed, ECO  +3.8 ps     0            +8.7 ps     0                 204,485, 8.9%             49750b0
engine     run H12, M6 pins every 2.7 um       sign-off     +44.7 ps    0            +9.3 ps     0, not ended      53,962, 0.8%              83a2196
top        run H12                             routed, ECO  +3.9 ps     0            +8.1 ps     0                 218,093, 10.1%            83a2196
top        run H12                             sign-off     +12.1 ps    0            -1.0 ps     0, M4.W.3 only    218,093, 10.1%            83a2196
engine     run H12's engine, whole run again   sign-off     +44.7 ps    0            +9.3 ps     0, PASS           53,962, 0.8%              83a2196
top        run H13, port ECO stage             routed, ECO  +3.6 ps     0            +8.3 ps     0                 218,149, 10.1%            83a2196
top        run H13                             sign-off     +12.1 ps    0            +2.6 ps     0, M4.W.3 only    218,149, 10.1%            83a2196
top        run H14a, west strip stage          routed, ECO  -1.6 ps     -2.2 ps      +8.0 ps     0                 192,918, 9.4%             83a2196
top        run H14a                            sign-off     -18.4 ps    -6.55 ns     +7.3 ps     0, M4.W.3 only    192,918, 9.4%             83a2196
top        run H14b, port hold buffers out     sign-off     -6.2 ps     -8.4 ps      +7.3 ps     0, not run        not recorded              83a2196
top        run H14, port cells swapped         routed, ECO  +16.7 ps    0            -0.3 ps     0                 191,850, 9.2%             83a2196
top        run H14                             sign-off     -0.24 ps    -0.24 ps     +7.3 ps     0, not run        191,850, 9.2%             83a2196
top        run H15a, outline grown             routed       refused     n/a          n/a         130 markers       not read                  7b2f966
top        run H15b, frozen outline            routed, ECO  -31.4 ps    -1.28 ns     -10.0 ps    0                 247,420, 16.9%            5150a6c
top        trial E1, scan segments by leaf     routed, ECO  -13.2 ps    -0.14 ns     +8.8 ps     0                 149,528, 18.4%            5150a6c
engine     run H15                             routed       +35.5 ps    0            +10.0 ps    0                 53,665, 1.3%              cfa2e1d
engine     run H15                             sign-off     +39.3 ps    0            +9.1 ps     0, PASS           53,665, 1.3%              cfa2e1d
top        run H15c, port-only cell swaps      routed, ECO  -38.4 ps    -0.16 ns     +2.0 ps     0                 140,853, 19.7%            cfa2e1d
top        run H15                             routed, ECO  -26.3 ps    -82.4 ps     +2.0 ps     0                 140,853, 19.7%            cfa2e1d
top        run H15                             sign-off     -36.5 ps    -0.26 ns     +8.7 ps     0, not ended      140,853, 19.7%            cfa2e1d
top        run H16, global routes              global rt.   -25.4 ps    -6.18 ns     +2.4 ps     not read          not read                  e079c23
top        run H16a, 35 ps hold-cell room      routed, ECO  -15.1 ps    -0.21 ns     +9.9 ps     0                 140,844, 14.7%            e079c23
top        run H16a                            sign-off     +14.4 ps    0            -0.8 ps     not run           140,844, 14.7%            e079c23
top        trial H16b, two hold-cell sizes     sign-off     +9.2 ps     0            +5.3 ps     not run           140,887, 14.7%            e079c23
engine     run H16 (H15's engine)              sign-off     +39.3 ps    0            +9.1 ps     0, PASS           53,665, 1.3%              e079c23
top        run H16                             routed, ECO  -23.7 ps    -0.35 ns     +10.4 ps    0                 140,852, 14.7%            e079c23
top        run H16                             sign-off     +11.5 ps    0            +0.7 ps     0, M4.W.3 only    140,852, 14.7%            e079c23
=========  ==================================  ===========  ==========  ===========  ==========  ================  ========================  ===================

Run G's timing is read on global-route estimates, because the extractor refused its layout (Top clock
tree and routing). Runs H2 and H5 are extracted, and their routed figures are after the ECO stage (Top
routing after the spread placement). The rows of H6 and H7 are the sign-off command's whole runs, in ``func`` for setup, and H7's hold is its miss in ``shift`` (Top sign-off runs). H7b's row is that command's timing and electrical checks alone. H8's routed row is the layout tool's final report on extracted wires (Port slices and run H8). H9's and H10's routed rows are the same report, and H9's sign-off row is the sign-off command's ``slack`` and ``drc`` checks (Top sign-off runs). H12's rows are the same kinds, on the RTL of the page-list change (review row B11); the engine's row is its whole run, which the machine's memory stopped before its DRC ended. The second engine row of H12's engine is its whole run on the checkout of the test change, which passed. H13's rows are the same kinds again, on H12's RTL and engine with the port ECO stage; its routed hold is read with both corners loaded, and its sign-off hold is the worst of every mode at FF. H14's rows are the same kinds on H13's RTL and engine, with the west strip stage (H14a), the port stage's hold buffer trim (H14b) and its SLVT swaps and size step (H14); H14a's DRC is the only DRC of the three, and the routed rows' hold is again read with both corners loaded. The engine's row is the sign-off command's, in ``func``. H15's rows are on the repaired RTL: H15a is the engine outline sized anew by synthesis, whose router markers stopped the extraction; H15b is the frozen outline with the RTL's first repair of the walker and read issue (32 more flops an engine); trial E1 is H15b with the scan segments dealt out by clock leaf after the tree; H15c and H15 carry the walker and read issue of cfa2e1d, with the segments dealt by leaf, before and after the port ECO stage took every register short of setup. H15's sign-off row is the top's whole run, its setup at SS in ``func`` and its hold at FF. H16's rows are on the RTL of e079c23, whose read routers gate each slot's bank by the lowest free slot alone and register the slot select in four copies, with the west edge column's second M5 pair, the test ECO's repair of slews within 85% of the limit and the port ECO stage's wider targets: H16a gave hold cells only where 35 ps of setup room allowed them, H16 where 25 ps did, and trial H16b added an SLVT cell for 15 to 25 ps of room and a 7 ps hold margin, which the flat check then read at -7.4 ps of setup, so it was not kept. Their routed rows read both corners in one session, which reads the input ports' paths 30 to 40 ps worse than sign-off (Top sign-off runs, Run H16); H16a's and H16b's sign-off rows are the command's slack check alone, and H16's is the top's whole run on 422b7e9, which ended with the DRC's listed M4.W.3 row as its only open item.

The synthesis slack of the top is the tool's own estimate with ideal clocks and fan-out wires, before
any repair. The top's synthesis after the bus split was repeated from the checkout of 43f2965 and gave
the same netlist, 62,177 cells and 34,695 registers. Its placement and global route come from the
placement reports of that netlist and have no record of their own yet. The placed top uses 75% of its
area with the engines, and 10.8% of its cells are SLVT. Its worst global-route path is
the slot select into the far bus register, and its tightest global-route area is at 126% of what
detailed routing can fill, with 13.0% of the die above 100%.

===================================  =======  =========  ============  ===========  ==================
Bench run (``kv_array_tb``)          Seed     Full rate  90% hits      Hit rate     RTL
===================================  =======  =========  ============  ===========  ==================
``+test=workload``                   1        97.31%     96.44%        90.00%       43f2965
``+test=workload``, as in README     1        97.7%      96.6%         90.0%        4c2b349
===================================  =======  =========  ============  ===========  ==================

At 43f2965 all twelve bench runs of the sign-off configuration passed (the eleven runs, with
``+test=backpressure`` on seeds 1 and 2 and ``+test=reset_min`` on seed 3), with its checks of the
bench's instance, clock and reset. The figures before the router and staging changes are in Return
path and page read-ahead under load.

Run records
-----------

==========================================  ===============================================  ===================================
Record                                      What it records                                  Commits
==========================================  ===============================================  ===================================
First synthesis and engine sizing           both levels at full size from the first run,     recorded in c0376d9. Engine at
(``first_synthesis.rst``)                   the top with its router buffers, the engine at   five contexts from c2961ff, the
                                            three to five contexts, and the choice of five   top with router buffers from a
                                            contexts and 20 chains an engine                 top RTL between b56bbed and
                                                                                             d272f27. The first syntheses
                                                                                             name no commit
Engine placement and clock tree             floorplan, placement, chain stitching and        recorded in c0376d9. Five
(``engine_place.rst``)                      clock tree of the engine at four and five        contexts from c2961ff, four
                                            contexts, worst paths, hold repair and           contexts from an engine RTL before
                                            congestion                                       b41301a that the record does not
                                                                                             name
Top placement (``array_place.rst``)         the top's floorplan and placement with the       recorded in 4c2b349. Netlist of
                                            engines as abstracts, the pin move into the      58,487 cells from a top RTL
                                            engines' bands, and the return bus read on       between b56bbed and d272f27, pin
                                            global routes                                    move from 8f28596. The bus split
                                                                                             came after it
Return path and page read-ahead under       router and page-list counters under the bench    recorded in 9527495 and f03c02f.
load (``return_path_throughput.rst``)       runs, the release of walk and page-list beats    Before and after b73e565 (router)
                                            ahead of data, and staging writes in free        and b41301a (staging writes),
                                            cycles, with figures before and after            bench of b8997ba
Engine routing and first sign-off           the engine's route, hold ECO, supply-grid        63f8372
(``engine_route.rst``)                      change, GDS, views and whole sign-off run
Top scan chains (``array_scan.rst``)        the top's chain stitching, the chain map, the    8182ec5 and later, as the record
                                            shift and capture simulations                    says
Own checks (``own_checks.rst``)             flat timing, port-register skew, shift IR and    placement-stage data, then the
                                            SLVT share on the data that existed, then on     routed top of run H2
                                            the routed top
Top clock tree and routing                  the top's runs from placement to the routed      7a5ab03 with the scripts of
(``top_route.rst``)                         database, the return-bus hop, the spine height   cc8a973
                                            and the refused extraction
Top routing after the spread placement      the placement density, pins in the spine's       RTL of b99c001; scripts of
(``top_spread.rst``)                        stretch, the converging route, the ECO, the      e69f721 (H2) and 902b866 (H5)
                                            strap halo and the interrupted sign-off run
==========================================  ===============================================  ===================================

Not yet recorded: the top's placement after the bus split, the skid register and the new
``desc_ready`` (a7d81d4, de4cf97 and efac469), whose figures are in the table above and in the open
items. The commit messages of those three changes give the slack of each changed path before and
after.
