=================================================
Dezful-SVE Design Review
=================================================

The plan of the engine was reviewed before design work by reviewers who had
only the requirements and the plan. They worked concrete cases through it and
reported only faults they could show, each with its failing case. A second
review of the plan, after the first fixes, found six more. Every finding was
fixed in the plan and the interface specification, except where the table
gives the reason for none.

The findings are listed below. R1 to R9 come from the first review, S1 to S6
from the second, F1 to F4 were found while the interface specification and
the protocol models were written, L1 to L6 come from the first synthesis
and placement, and L7 to L12 from the routing and sign-off runs. Each
names the testbench run, model or check that covers it.
Where a check is not yet written or a fix is not yet placed, the table says
so.

+-----+------------------------------------------------+----------+------------------------------------------+----------------------------+
| ID  | Failing case                                   | Severity | Fix, or reason for none                  | Test or run                |
+=====+================================================+==========+==========================================+============================+
| R1  | Two responses reach the host egress in one     | serious  | A flop FIFO of 8 places per pair bus,    | test=stress (both pairs in |
|     | cycle. With host_rsp_ready high, the west and  |          | response credits granted from its free   | one cycle, host_rsp_ready  |
|     | east pair buses each deliver one (about one    |          | places, round-robin merge. The staging   | low past the staging)      |
|     | cycle in four at full rate). One register      |          | is written at most once per cycle while  |                            |
|     | takes one and the other is lost, because no    |          | ready is low and read only while it      |                            |
|     | ready crosses the band. With ready low, the    |          | drains.                                  |                            |
|     | single-port staging cannot take two writes per |          |                                          |                            |
|     | cycle, nor a read and a write after a stall.   |          |                                          |                            |
+-----+------------------------------------------------+----------+------------------------------------------+----------------------------+
| R2  | The line buffer was outside the credits. With  | serious  | The live write issues straight behind    | test=stress (port stalled  |
|     | dram0_req_ready low for 100 cycles and writes  |          | the old-line read. Write data is         | 400 cycles under a write   |
|     | to lines 0, 4, 8 and on, the 65th write        |          | buffered only while the port is busy,    | burst, dram_rsp_ready      |
|     | reaches slice 0 with a credit and no free      |          | under write-data credits. Every read     | assertion), test=workload  |
|     | line. A first write used the buffer four       |          | that must not be refused reserves its    |                            |
|     | times, and an old-line read without a reserved |          | line before it issues.                   |                            |
|     | line could block dram_rsp.                     |          |                                          |                            |
+-----+------------------------------------------------+----------+------------------------------------------+----------------------------+
| R3  | An index miss held its tracker entry for two   | serious  | The old-line or live read issues in      | test=workload              |
|     | round trips (0.27 lines per cycle per slice,   |          | parallel with the bucket fetch. The DRAM | (host_requests_per_cycle,  |
|     | not 0.56), and a random first write needed     |          | requests of each request type set the    | worst-load DRAM            |
|     | five DRAM requests, 1.25 per cycle at 0.25     |          | workload mix (plan, section 6). The      | occupancy),                |
|     | writes per cycle. One run could not be both    |          | workload has a throughput phase and a    | test=slice_rate            |
|     | the worst load and the throughput measurement. |          | worst-load phase.                        |                            |
+-----+------------------------------------------------+----------+------------------------------------------+----------------------------+
| R4  | The index macros have no write mask. First     | serious  | Every update is a read-modify-write of   | test=index (same-set       |
|     | writes to lines A and B of one set in          |          | whole rows through the lookup pipeline,  | updates, update during a   |
|     | consecutive cycles both read the row, and B's  |          | with a same-set comparator that forwards | fill), pipeline model      |
|     | update puts back A's old epoch, so A is logged |          | the newer row or stalls. The macro       |                            |
|     | again and a snapshot read of A returns data    |          | models replace the whole row.            |                            |
|     | written after the snapshot. A fill written 200 |          |                                          |                            |
|     | cycles after its lookup erases the updates     |          |                                          |                            |
|     | made in between.                               |          |                                          |                            |
+-----+------------------------------------------------+----------+------------------------------------------+----------------------------+
| R5  | An evicted dirty entry is invisible while its  | serious  | The victim buffer is searched beside the | test=index (re-access of   |
|     | write-back is in flight. A write to the        |          | four ways until the bucket write issues. | an evicted line, two       |
|     | evicted line 50 cycles later fetches the old   |          | A bucket is locked while an operation on | evictions into one         |
|     | bucket, finds no entry and logs the line again |          | it is outstanding.                       | bucket), pipeline model    |
|     | from data written after the snapshot. Two      |          |                                          |                            |
|     | evictions into one bucket within a round trip  |          |                                          |                            |
|     | lose one entry.                                |          |                                          |                            |
+-----+------------------------------------------------+----------+------------------------------------------+----------------------------+
| R6  | Buckets survive a core reset while epochs      | serious  | After every core reset, initialization   | test=reset_core,           |
|     | restart at 0, so an entry from before the      |          | clears the bucket table before the host  | test=reset_both (random    |
|     | reset is current again and a snapshot read     |          | port opens.                              | DRAM contents)             |
|     | returns another region's line. At power-up the |          |                                          |                            |
|     | buckets hold whatever DRAM contains.           |          |                                          |                            |
+-----+------------------------------------------------+----------+------------------------------------------+----------------------------+
| R7  | A core reset in mid-traffic leaves transfers   | serious  | The ports are closed by the              | test=reset_core,           |
|     | open. The registered host_req_ready still      |          | asynchronously asserted reset ahead of   | test=reset_apb,            |
|     | completes a handshake at the reset edge and    |          | their registers. DRAM responses are      | test=reset_both            |
|     | the request is lost. Reads outstanding at the  |          | dropped during initialization, which     |                            |
|     | memory return after the reset and match reused |          | outlasts the 1,024-cycle response bound. |                            |
|     | tags.                                          |          |                                          |                            |
+-----+------------------------------------------------+----------+------------------------------------------+----------------------------+
| R8  | MBIST started under traffic destroys buffered  | serious  | MBIST starts after a drain, keeps every  | test=stress (passes under  |
|     | write data and old lines, and leaves the       |          | port closed and is followed by the whole | traffic), test=mbist       |
|     | free-list links and index rows zeroed, so      |          | initialization. SNAPSHOTS_DISCARDED      | (injected fault, under     |
|     | segment 0 is granted repeatedly and dirty ways |          | reports it.                              | traffic and before the     |
|     | point at offset 0.                             |          |                                          | first initialization)      |
+-----+------------------------------------------------+----------+------------------------------------------+----------------------------+
| R9  | The two index macros (16.72 x 84 um, pins on   | minor    | The macros stand apart, one mirrored,    | Floorplan rules check      |
|     | an 84 um edge) cannot stack in a 151 um slice, |          | with their pin edges toward the index    | (macro orientation, pin    |
|     | and side by side the outer one's pins face the |          | logic and a pin-escape gap counted in    | edges)                     |
|     | back of the inner one.                         |          | the slice area.                          |                            |
+-----+------------------------------------------------+----------+------------------------------------------+----------------------------+
| S1  | Writing back one evicted index entry erases    | serious  | A write-back is a fetch, merge and write | test=index (write-backs,   |
|     | the other seven entries of its DRAM bucket,    |          | with the bucket locked. The victim stays | two evictions into one     |
|     | because DRAM writes whole lines.               |          | searchable until its write issues. The   | bucket), test=limits (full |
|     |                                                |          | victim buffer is sized for the victims   | bucket)                    |
|     |                                                |          | in flight (plan, section 6.4). A first   |                            |
|     |                                                |          | write that misses costs 6 DRAM requests. |                            |
+-----+------------------------------------------------+----------+------------------------------------------+----------------------------+
| S2  | Host write data can fill all 64 buffer lines   | serious  | The buffer is split: 12 lines for write  | test=stress (port stalled  |
|     | while the DRAM port is busy. Old-line reads    |          | data under the top's credits, 52 for     | 400 cycles under a write   |
|     | then cannot reserve a line, and the slice      |          | reads that must not be refused.          | burst to one slice)        |
|     | stops.                                         |          |                                          |                            |
+-----+------------------------------------------------+----------+------------------------------------------+----------------------------+
| S3  | A request that matches a tracker entry in the  | serious  | The matched entry number is carried into | test=snapshot              |
|     | cycle in which that entry is released links    |          | cycle 6, and the order link is dropped   | (release-match window),    |
|     | behind it and waits for a release that never   |          | if that entry is released in cycle 5 or  | pipeline model             |
|     | comes.                                         |          | 6.                                       |                            |
+-----+------------------------------------------------+----------+------------------------------------------+----------------------------+
| S4  | A slice cannot sustain TRACKER_ENTRIES/200     | serious  | A live read carries the host tag in its  | test=slice_rate,           |
|     | lines per cycle if every request holds an      |          | DRAM tag, frees its entry at issue and   | test=stress                |
|     | entry for a round trip, uses the single-port   |          | needs no line. dram_rsp_ready may fall   | (dram_rsp_ready assertion) |
|     | payload macro twice and reserves a buffer      |          | only for host data. The rate is measured |                            |
|     | line.                                          |          | with one-slice traffic.                  |                            |
+-----+------------------------------------------------+----------+------------------------------------------+----------------------------+
| S5  | The tester cannot know the phase of the        | serious  | The divider is held in a fixed state     | test=mbist (shift_clk_out  |
|     | divided shift clocks, so it cannot time        |          | while test_mode is low, and the top      | phase), shift-mode timing  |
|     | scan_in and scan_out.                          |          | forwards shift_clk0 on shift_clk_out.    | at sign-off, scan shift    |
|     |                                                |          | The scan ports are budgeted from the     | simulation through every   |
|     |                                                |          | mean arrival of their shift clock, whose | chain (not yet written)    |
|     |                                                |          | offset from shift_clk_out is taken from  |                            |
|     |                                                |          | the timing after the clock tree.         |                            |
+-----+------------------------------------------------+----------+------------------------------------------+----------------------------+
| S6  | Initialization after a core reset would clear  | serious  | After a core reset the host port stays   | test=reset_core            |
|     | a bucket table whose size software has not yet |          | closed and APB open until software       |                            |
|     | set.                                           |          | writes TABLE_SIZE and INIT_START. The    |                            |
|     |                                                |          | size is locked until the next core       |                            |
|     |                                                |          | reset.                                   |                            |
+-----+------------------------------------------------+----------+------------------------------------------+----------------------------+
| F1  | A core reset shorter than the APB handshake    | serious  | The APB side sees the core reset through | test=reset_core,           |
|     | leaves the APB request high. The core side     |          | a two-stage synchronizer on apb_clk and  | test=reset_both (each      |
|     | leaves reset, carries out the old transfer     |          | abandons its transfer with apb_pslverr.  | cycle of a transfer        |
|     | again and raises an acknowledge, which the APB |          | The core reset lasts at least 40 cycles, | between clocks)            |
|     | side takes for its next transfer, so that      |          | longer than the APB side takes to drop   |                            |
|     | transfer ends with the wrong data.             |          | its request and the core side to see it  |                            |
|     |                                                |          | fall.                                    |                            |
+-----+------------------------------------------------+----------+------------------------------------------+----------------------------+
| F2  | A slice leaves reset two cycles after the top, | serious  | The top grants the first response        | test=reset_core (access in |
|     | through its own synchronizer. Response credits |          | credits only after ctl_init_start.       | the first cycle after      |
|     | granted by the top right after its reset would |          |                                          | initialization)            |
|     | be missed, and that slice could never answer.  |          |                                          |                            |
+-----+------------------------------------------------+----------+------------------------------------------+----------------------------+
| F3  | An entry dropped from a full bucket leaves the | serious  | The slice marks the region lost itself   | test=limits (full bucket), |
|     | victim buffer. A snapshot read of that line    |          | before the victim leaves the buffer, and | message model              |
|     | which looks up afterwards misses, finds no     |          | refuses the region's snapshot reads from |                            |
|     | entry in the bucket and returns the live line, |          | then on.                                 |                            |
|     | before LOST_REGIONS reaches the slices.        |          |                                          |                            |
+-----+------------------------------------------------+----------+------------------------------------------+----------------------------+
| F4  | In the worst-load phase every first write that | minor    | None. Keeping every port busy would need | test=workload (worst-load  |
|     | misses holds a victim and two of the 64 lines  |          | a larger victim buffer and more line     | window's DRAM occupancy,   |
|     | for a round trip, so first writes are bounded  |          | storage. The window is the most that     | at least 0.92)             |
|     | at about 0.15 per cycle per slice and each     |          | host traffic can load the ports, and its |                            |
|     | DRAM port carries 0.93 requests per cycle, not |          | occupancy is reported with the power     |                            |
|     | one.                                           |          | figures.                                 |                            |
+-----+------------------------------------------------+----------+------------------------------------------+----------------------------+
| L1  | The slice has 29,378 flops, about twice the    | serious  | The outline is derived from the          | Slice placement 1, top     |
|     | 14,400 estimated, because 512-bit data         |          | synthesized area by the floorplan        | placement 1, floorplan     |
|     | registers were not counted. At 63% it needs    |          | script: slice 206.064 x 200.88 um, die   | rules check                |
|     | 206 x 201 um, not 164 x 151 um, and the        |          | 860.22 x 434.16 um. Band, pin slots and  |                            |
|     | engine has 466,198 cells, not about 297,000.   |          | wire lengths are recomputed in the plan, |                            |
|     |                                                |          | sections 4 and 5.                        |                            |
+-----+------------------------------------------------+----------+------------------------------------------+----------------------------+
| L2  | The chain counts of the first RTL (56 and 32)  | serious  | 110 chains per slice and 80 in the top,  | Floorplan rules check      |
|     | put 523 flops on a slice chain and 645 on a    |          | at least flops over 270 (109 and 75).    | (chain length), not yet    |
|     | top chain, against the limit of 300.           |          | The chains must be stitched again.       | run at the new counts      |
+-----+------------------------------------------------+----------+------------------------------------------+----------------------------+
| L3  | Slice paths from the write-back queue head and | serious  | Write-backs start from a registered      | Next slice placement,      |
|     | the DRAM response tag hold up to 29 gates and  |          | queue head through a skid request        | test=index (write-backs),  |
|     | 698 ps of logic. With SLVT barred the placed   |          | register, and the bucket merge is        | test=limits (full bucket)  |
|     | slice misses by 65.6 ps at 162 ends.           |          | decided from a registered line and       |                            |
|     |                                                |          | victim. Neither change is placed yet.    |                            |
+-----+------------------------------------------------+----------+------------------------------------------+----------------------------+
| L4  | The core reset, timed from the top's           | serious  | The assertion through each slice's rst_n | Top placement 2,           |
|     | synchronizer, misses the core clock: by up to  |          | is bounded to two core periods by a      | test=reset_core            |
|     | 452 ps through each slice's rst_n, its         |          | maximum delay with a written reason,     |                            |
|     | synchronizer's clear and the DRAM port gates,  |          | since only the asynchronous assertion    |                            |
|     | and by up to 228 ps to the top's own flops.    |          | uses that path. Top placement 2 shows    |                            |
|     |                                                |          | 262 ps of slack on it.                   |                            |
+-----+------------------------------------------------+----------+------------------------------------------+----------------------------+
| L5  | The scan pins' func budget (100 ps at the top, | minor    | The pins carry nothing in func, where    | Top placement 3 (core_clk  |
|     | 476 ps at the slice) leaves about 350 ps for   |          | scan_en is held at 0, so their setup at  | WNS 0 ps), top route 1     |
|     | the top's route from the west edge to slice 3, |          | the core clock is declared false, with   |                            |
|     | 690 to 880 um. 85 ends miss, by up to 200 ps.  |          | the reason written above the exception.  |                            |
|     |                                                |          | Their hold check stays. Shift and        |                            |
|     |                                                |          | capture time them on the shift clocks.   |                            |
+-----+------------------------------------------------+----------+------------------------------------------+----------------------------+
| L6  | The single-port line buffer cannot also take   | serious  | The 12 write-data lines are held in      | test=stress (port stalled  |
|     | host write data: old lines and bucket images   |          | flops (6,144 flops, about 10,000 cells). | under a write burst),      |
|     | returned by the DRAM can arrive every cycle    |          | The 64 buffer lines hold old lines,      | test=index (write-backs)   |
|     | and are never refused, so with 12 write        |          | snapshot-read live copies and bucket     |                            |
|     | credits out about 12 more lines of storage are |          | images. The plan's buffer split stays,   |                            |
|     | needed whichever port is favoured.             |          | with write data outside the macros.      |                            |
+-----+------------------------------------------------+----------+------------------------------------------+----------------------------+
| L7  | The DRAM ports run from the top's pins         | serious  | A strip of 16 rows under the slices      | Top route 4, top sign-off  |
|     | straight into the slices, with no cell of the  |          | holds a buffer for every DRAM port, kept | 1 (electrical)             |
|     | top's own between. The top cannot add hold     |          | out of later repairs, and the inputs'    |                            |
|     | delay there, so routed hold misses by 38 to 63 |          | hold cells. The slice's DRAM budget      |                            |
|     | ps at the DRAM inputs, and every DRAM port     |          | carries 50 ps for it (plan, sections 5.7 |                            |
|     | fails the sign-off rule of a buffer at each    |          | and 7.1).                                |                            |
|     | port.                                          |          |                                          |                            |
+-----+------------------------------------------------+----------+------------------------------------------+----------------------------+
| L8  | Scan hops between branches behind different    | serious  | Each chain runs through one clock gate's | Own check cell mix, top    |
|     | clock gates see the tree's spread as hold, so  |          | registers before the next (plan, section | route 4                    |
|     | the top's hold repair adds buffers at 13.8% of |          | 9). The top's hold cells on scan inputs  |                            |
|     | its cell area, against the limit of 7%.        |          | fell from 13,256 to 326. The top still   |                            |
|     |                                                |          | spends 9.49% on hold buffers, mostly at  |                            |
|     |                                                |          | the staging SRAMs and the DRAM ports.    |                            |
+-----+------------------------------------------------+----------+------------------------------------------+----------------------------+
| L9  | The slice has 137,580 cells after routing,     | serious  | A whole run with the machine to itself   | Slice sign-off 2           |
|     | past the size at which a whole sign-off run is |          | reached its verdict at that size (3 h,   |                            |
|     | known to fit the machine, and two whole runs   |          | 20 GB). Slice route 6 has 136,535 cells. |                            |
|     | were ended by its memory.                      |          |                                          |                            |
+-----+------------------------------------------------+----------+------------------------------------------+----------------------------+
| L10 | The slice's port registers and buffers stood   | serious  | Each port register is fixed next to its  | Slice route 6, slice sign- |
|     | where the logic drew them, up to 173 um from   |          | pin before the last global placement,    | off 2 (electrical)         |
|     | their pins, so the top saw slews up to 0.56 ns |          | the port buffer goes in front of it, and |                            |
|     | at the slice's outputs, and the repair at      |          | every port net is kept out of later      |                            |
|     | placement folded the buffer of mbist_en into   |          | repairs (plan, section 5.7).             |                            |
|     | logic.                                         |          |                                          |                            |
+-----+------------------------------------------------+----------+------------------------------------------+----------------------------+
| L11 | The slice's static drop at 1.25 times the      | serious  | M5 straps at 2.7 um (plan, section 8).   | Slice sign-off 2 (ir),     |
|     | worst functional load is 0.78% (VDD) and 0.86% |          |                                          | slice route 6              |
|     | (VSS), over its share of 0.6%, mostly along    |          |                                          |                            |
|     | the cell rails between M5 straps 5.4 um apart. |          |                                          |                            |
+-----+------------------------------------------------+----------+------------------------------------------+----------------------------+
| L12 | The tree builder balances the slices' core_clk | serious  | Delay cells at each slice's core_clk pin | Top route 4                |
|     | pins on estimated wires. Routed, the slices'   |          | after the tree, to the top's estimated   |                            |
|     | registers were clocked 88 ps before the top's  |          | mean plus 40 ps, between the DRAM        |                            |
|     | mean arrival, and the DRAM inputs missed setup |          | inputs' and outputs' limits (plan,       |                            |
|     | by 24 to 29 ps.                                |          | section 7.1).                            |                            |
+-----+------------------------------------------------+----------+------------------------------------------+----------------------------+

The budgets were also recomputed without a fault in the outline and L shape,
the slice area at 63%, the pin slots of each edge, the band's tracks, the
macro-bounded paths of cycles 5 and 6, the shift clock spacing and the IR
split (0.6% + 1.8% = 3% / 1.25). The first synthesis then showed the flop
estimate under the slice area to be low (L1).
