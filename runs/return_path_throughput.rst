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

Staging writes in free cycles
-----------------------------

The staging buffer was written only in odd cycles, so an engine absorbed one beat every four cycles even while
its drain was waiting for the burst at its head. The tracker now writes a row in every cycle in which the drain
does not read, and a write that meets a read waits one cycle in the tracker's write register. A waiting engine
therefore absorbs one beat every two cycles and empties its return FIFO faster, which frees the router's
shared buffer sooner. No register was added. Engine synthesis gives 34,197 cells before and 34,112 after, a
difference within the spread that unrelated modules show between two syntheses.

The workload run was repeated on seeds 1 to 4 with the testbench as committed. Port figures are means over both
read ports. A build of the committed design, which also holds the page-table invalidate change, gave the same
figures on every seed.

======  ================  ================  ==================  ===================
Seed    Full rate (%)     Mixed phase (%)   Ports busy, full    rready held, full
======  ================  ================  ==================  ===================
1       77.64 to 85.41    78.27 to 80.55    77.3% to 85.8%      22.7% to 14.2%
2       79.18 to 84.05    78.60 to 87.75    81.2% to 85.5%      18.8% to 14.5%
3       82.88 to 84.63    76.41 to 83.14    81.3% to 86.3%      17.6% to 13.4%
4       77.04 to 83.91    81.61 to 83.12    76.8% to 84.9%      22.0% to 15.2%
Mean    79.19 to 84.50    78.72 to 83.64    79.2% to 85.6%      20.3% to 14.3%
======  ================  ================  ==================  ===================

In the mixed phase the ports were busy 79.7% of the cycles before and 84.0% after, with rready held 20.2% and
15.3% of the cycles. Lane 2 of the pages run no longer idles (72 idle cycles before). Lane 1 still idles for 90
cycles (96 before), now in gaps of 2 to 40 cycles instead of one of 96, so the pages run still fails. The ranges
run still fails its read-ahead assertion. Every other run passed before and after. The queue model with the new
write rule (``--free-writes``) gives 98.0% port use for whole-burst returns behind the 12-beat router buffer,
against 97.0% with odd-cycle writes, because it returns ready bursts in order rather than at random.
