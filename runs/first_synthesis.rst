First synthesis and engine sizing
=================================

Both levels were synthesized at full size from their first run, at the slow corner with LVT as the main
threshold and every register kept under its name. The figures are those that synthesis printed.

========================================================  =======  =========
Netlist                                                   Cells    Registers
========================================================  =======  =========
``kv_engine``, first synthesis, ``CONTEXTS`` = 4          34,171   13,695
``kv_array`` top, first synthesis, engine as black box    37,943   19,639
``kv_array`` top, with the 12-beat router buffers         58,487   33,331
========================================================  =======  =========

The top is over the plan's 28,000 cells because the transmit merger's lane queues hold 8 lanes of 8 beats of
173 bits (about 12,600 registers) and each read port's router now holds 12 beats of 519 bits (about 7,600
registers a port). Both depths come from the credit loops and the return queue model, so the planned size in
the specification was corrected to the measured figure rather than the queues cut.

Contexts
--------

The engine was then synthesized at three, four and five contexts with the same script, the parameter given on
the command line.

==========  =======  =========  ============
Contexts    Cells    Registers  Area (um2)
==========  =======  =========  ============
3            30,970     12,548       9,742
4            34,171     13,695      10,290
5            37,031     14,943      10,830
==========  =======  =========  ============

Five contexts come nearest the planned 36,000 cells (1,031 over, against 1,829 under at four), so
``CONTEXTS`` is 5. At 14,943 flops an engine, 13 chains would hold 1,150 flops each, so the engine has 20 chains
of 747 or 748 flops. With the top's flops cut into 160 segments of about 210, each chain holds about 960 flops,
under the limit of 1,000.

Not run: synthesis at one or two contexts, which are further from the planned size.
