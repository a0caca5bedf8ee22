Return path and page read-ahead under load
==========================================

The pages, ranges and workload runs of the top-level testbench were repeated with counters bound into the
ID routers, the return trackers, the read issue units, the page lists and the packers. Each counter ran over
the workload's mixed phase (or its full-rate phase) and over the whole of the other runs. The counters stay
in the build folder and are not part of the design.

Page read-ahead
---------------

In the pages run the packer never waited for a page address on either lane. Every refill was granted one
cycle after its ring fell to eight addresses, and every line arrived with two to seven addresses still in the
ring. The idle gaps of that run (96 cycles before lane beat 1280 on lane 1, 32 and 40 cycles before beats 560
and 2064 on lane 2) are cycles in which the packer queue was empty because the staging head was not yet
written. A lone engine receives one beat every four cycles, which is exactly its drain rate, so bursts that
return out of order leave the drain short of data.

In the ranges run the refill for engine 7 was also requested on time (ring at eight addresses, granted the
next cycle). The line took 243 cycles from the port's AR handshake to its R beat, while engines 4 to 6 kept
port 1 busy, and then waited 39 more cycles in the router behind engine 7's data beats. The eight addresses
left at the request cover 256 to 288 cycles at 512-byte pages, so the packer reached the next page first and
the read-ahead assertion failed. The page-count arithmetic was checked at the 4,096-block wrap (255 tiles,
255 lines) and is correct.

Across the workload run a page-list line took a median of about 200 cycles from AR to R at the port, with a
90th percentile of 455 to 622 cycles over four seeds, because the host memory model serves ready reads in
random order behind up to 56 data bursts a row. No read-ahead of eight pages covers that tail.

Read ports
----------

In the mixed phase the routers' shared buffer held 10 to 12 beats for about 85% of the cycles, and every
stall happened at 11 or 12 beats. About two thirds of the stalls held a beat for an engine whose return FIFO
was at six or seven entries, so that engine's staging writes (one beat every four cycles) set the pace. About
a fifth held a beat for an engine whose FIFO was empty, behind a buffer filled with beats of engines that had
no credit. The engines' FIFOs were empty for 20% to 30% of the cycles.

The row queue model assumes that the memory returns ready bursts in the order they became ready. The
testbench's memory picks one at random. With random order the same model gives 87% port use for the
12-beat buffer instead of 97%, and 91% for 16 beats.

A trial with a 20-beat router buffer, not adopted, raised the full-rate figure from 77.6% to 88.7% on the
same seed and cut the stalls from about 18% to about 10% of the cycles.

Change and results
------------------

Page-list and walk beats now leave the router ahead of data beats and without a credit check. Figures are
means over four seeds of the workload run.

=============================================  ==========  ==========
Figure                                         Before      After
=============================================  ==========  ==========
Packer cycles waiting for a page (mixed)       738         337
List line, port to page list (ranges)          39 or more  about 5
Throughput, mixed phase                        77.9%       78.7%
Full-rate figure                               77.5%       79.2%
Router cells (synthesis estimate)              12,823      13,302
Router registers                               7,563       7,663
=============================================  ==========  ==========

The throughput figures differ by less than the spread between seeds. The ranges run still fails its
read-ahead assertion and the pages run still reports idle gaps. The testbench used was the version that
measures the workload over steady windows. Every other run of the testbench passed before and after.
