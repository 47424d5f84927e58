=================================================
Dezful-SVE Interface Specification
=================================================

The snapshot versioning engine sits between the x16 CXL controller and four
DDR5 channels. It takes 64-byte host requests on one 512-bit request port,
keeps one open snapshot for each of 16 host regions, and issues line requests
on four 512-bit DRAM ports. The first write to a line after its region's
snapshot was opened copies the old line into the region's version log in DRAM.
A snapshot read returns that copy when one exists and the live line otherwise.

This document specifies what is seen at the ports and registers of the top
level ``sve_top`` and of the slice partition ``sve_slice``, which is placed
four times (``u_slice0`` to ``u_slice3``). Sizes, floorplan and timing budgets
are derived in the specification's plan.


1  Conventions
==============

Every functional port of both levels is synchronous to ``core_clk`` except
the APB port and ``irq``, which are synchronous to ``apb_clk``. A clock cycle
is one ``core_clk`` period (952 ps) unless another clock is named.

All valid and ready pairs follow the same rule. A transfer takes place at a
rising clock edge at which both valid and ready are high. Once valid is high,
the sender keeps it high and keeps every field of the transfer unchanged until
the transfer takes place. The only exception is the assertion of a reset,
which drops valid at once. A ready output of the engine may rise and fall in
any cycle and never depends on the valid input of the same cycle.

Credit and pulse signals are high for one cycle per event. A signal called
``*_valid`` without a ready partner is such a pulse.

Reset values in the port tables are the values that a port shows while its
domain is in reset and until its first transfer. A field marked "not reset"
is meaningful only while its qualifier is high.


2  Top-level ports
==================

2.1  Host request port
----------------------

The host request port takes one 64-byte request per cycle. Its signals are
listed below.

=================  ===  =====  =========  ========================================================
Port               Dir  Width  Reset      Description
=================  ===  =====  =========  ========================================================
host_req_valid     in   1                 Request valid
host_req_ready     out  1      0          Request accepted at this edge when valid is also high
host_req_write     in   1                 1 for a write, 0 for a read
host_req_tag       in   16                Host tag, returned unchanged in the response
host_req_addr      in   33                Line address (section 4.1)
host_req_data      in   512               Write data, meaningful only for a write
=================  ===  =====  =========  ========================================================

2.2  Host response port
-----------------------

The host response port returns exactly one response for every accepted
request, in any order. Its signals are listed below.

=================  ===  =====  =========  ========================================================
Port               Dir  Width  Reset      Description
=================  ===  =====  =========  ========================================================
host_rsp_valid     out  1      0          Response valid
host_rsp_ready     in   1                 Host takes the response at this edge
host_rsp_write     out  1      not reset  1 for a write completion (no data)
host_rsp_error     out  1      not reset  1 when the request was refused (section 4.3)
host_rsp_tag       out  16     not reset  Tag of the request
host_rsp_data      out  512    not reset  Read data. Meaningless for a completion or an error
=================  ===  =====  =========  ========================================================

2.3  DRAM ports
---------------

The top has four DRAM ports, ``dram0_*`` to ``dram3_*``, one for each slice.
Port k is wired straight to the DRAM port of slice k (section 3.3) with no
register in the top, so its behaviour is that of the slice port. The signals
of port k are listed below.

==================  ===  =====  =========  ========================================================
Port                Dir  Width  Reset      Description
==================  ===  =====  =========  ========================================================
dramk_req_valid     out  1      0          Request valid
dramk_req_ready     in   1                 Memory accepts the request at this edge
dramk_req_write     out  1      not reset  1 for a line write, 0 for a line read
dramk_req_addr      out  32     not reset  Line address in channel k (section 5.5)
dramk_req_tag       out  24     not reset  Read tag, owned by the slice (section 6.2)
dramk_req_data      out  512    not reset  Write data
dramk_rsp_valid     in   1                 Read response valid
dramk_rsp_ready     out  1      0          Response accepted at this edge when valid is also high
dramk_rsp_tag       in   24                Tag of the read being answered
dramk_rsp_data      in   512               Read data
==================  ===  =====  =========  ========================================================

2.4  APB port and interrupt
---------------------------

The register file is reached through an APB3 slave on ``apb_clk``. Its signals
and the interrupt are listed below.

=================  ===  =====  =========  ========================================================
Port               Dir  Width  Reset      Description
=================  ===  =====  =========  ========================================================
apb_psel           in   1                 Select
apb_penable        in   1                 Access phase
apb_pwrite         in   1                 1 for a write
apb_paddr          in   12                Byte address
apb_pwdata         in   32                Write data
apb_prdata         out  32     0          Read data, valid with apb_pready in a read
apb_pready         out  1      0          Transfer ends at this edge
apb_pslverr        out  1      0          Transfer error, valid with apb_pready
irq                out  1      0          Interrupt, level, active high (section 8.5)
=================  ===  =====  =========  ========================================================

2.5  Clocks, resets and test
----------------------------

The clock, reset and test ports are listed below. ``TOP_SCAN_PINS`` is the
number of scan chains of the top plus four times those of a slice
(section 10).

=================  ===  ==============  =========  ===================================================
Port               Dir  Width           Reset      Description
=================  ===  ==============  =========  ===================================================
core_clk           in   1                          Core clock, 1.05 GHz
core_rst_n         in   1                          Core reset, active low, asynchronous assertion
apb_clk            in   1                          APB clock, 100 MHz, asynchronous to core_clk
apb_rst_n          in   1                          APB reset, active low, asynchronous assertion
test_clk           in   1                          Test clock, 400 MHz, source of the shift clocks
test_mode          in   1                          1 in shift and capture, 0 in functional mode
scan_en            in   1                          1 in shift, 0 in capture
scan_in            in   TOP_SCAN_PINS              Scan chain inputs
scan_out           out  TOP_SCAN_PINS   not reset  Scan chain outputs
shift_clk_out      out  1               0          Forwarded copy of shift_clk0, low while test_mode is 0
=================  ===  ==============  =========  ===================================================


3  Slice ports
==============

Every slice port is registered inside the slice next to its pin, and every
path from the top to the slice is controlled by credits, so no ready signal
crosses between the levels.

3.1  Requests from the top
--------------------------

The request port carries one request per cycle into the slice. Its signals
are listed below.

===================  ===  =====  =========  ========================================================
Port                 Dir  Width  Reset      Description
===================  ===  =====  =========  ========================================================
req_valid            in   1                 Request pulse
req_write            in   1                 1 for a write
req_alias            in   1                 Address bit 32 of the host request (snapshot window)
req_tag              in   16                Host tag
req_addr             in   30                Host address bits [31:2]. Bits [29:26] are the region
req_epoch            in   8                 Current epoch of the request's region
req_region_enabled   in   1                 The region holds an open snapshot
req_region_lost      in   1                 The region's snapshot has lost a logged copy
req_data             in   512               Write data
req_credit           out  1      0          Pulse, one tracker credit returned
req_wcredit          out  1      0          Pulse, one write-data credit returned
===================  ===  =====  =========  ========================================================

3.2  Responses to the top
-------------------------

The response port sends one response per cycle at most, each against a
response credit. Its signals are listed below.

===================  ===  =====  =========  ========================================================
Port                 Dir  Width  Reset      Description
===================  ===  =====  =========  ========================================================
rsp_valid            out  1      0          Response pulse
rsp_write            out  1      not reset  1 for a write completion
rsp_error            out  1      not reset  1 for an error response
rsp_tag              out  16     not reset  Host tag
rsp_data             out  512    not reset  Read data
rsp_credit           in   1                 Pulse, one more response may be sent
===================  ===  =====  =========  ========================================================

3.3  DRAM port
--------------

The slice owns one DRAM channel. Its port is listed below, and its behaviour
is specified in section 6.

===================  ===  =====  =========  ========================================================
Port                 Dir  Width  Reset      Description
===================  ===  =====  =========  ========================================================
dram_req_valid       out  1      0          Request valid
dram_req_ready       in   1                 Memory accepts the request at this edge
dram_req_write       out  1      not reset  1 for a line write
dram_req_addr        out  32     not reset  Line address in the channel (section 5.5)
dram_req_tag         out  24     not reset  Read tag (section 6.2)
dram_req_data        out  512    not reset  Write data
dram_rsp_valid       in   1                 Read response valid
dram_rsp_ready       out  1      0          Response accepted at this edge when valid is also high
dram_rsp_tag         in   24                Tag of the read being answered
dram_rsp_data        in   512               Read data
===================  ===  =====  =========  ========================================================

3.4  Segments, control and memory test
--------------------------------------

The slice obtains log segments, reports its state and runs its memory test
through the ports listed below. Their protocol is given in section 7.

=======================  ===  =====  =========  ========================================================
Port                     Dir  Width  Reset      Description
=======================  ===  =====  =========  ========================================================
seg_req_valid            out  1      0          Pulse, request a log segment
seg_req_region           out  4      not reset  Region the segment is for
seg_rsp_valid            in   1                 Pulse, answer to the segment request
seg_rsp_segment          in   8                 Granted segment
seg_rsp_empty            in   1                 No segment was free, nothing is granted
ctl_open_valid           in   1                 Pulse, a snapshot of the region was opened or closed
ctl_open_region          in   4                 Region of the open or close
ctl_init_start           in   1                 Pulse, start initialization
ctl_table_size           in   5                 Bucket table size, log2 of buckets, valid with the pulse
ctl_scrub_valid          in   1                 Pulse, remove every entry of the region
ctl_scrub_region         in   4                 Region, held from the pulse until ctl_busy falls
ctl_idle                 out  1      0          No work in the slice (section 7.4)
ctl_busy                 out  1      0          Initialization or scrub running
ctl_bucket_full_valid    out  1      0          Pulse, an index entry was dropped from a full bucket
ctl_bucket_full_region   out  4      not reset  Region of the dropped entry
mbist_en                 in   1                 Memory test mode, overrides every macro access
mbist_ce                 in   1                 Test access enable
mbist_we                 in   1                 Test write
mbist_addr               in   8                 Test row address
mbist_data               in   1                 Test data background, replicated over the row
mbist_compare            in   1                 Compare the read data with the background
mbist_fail               out  5      0          Sticky fail flag per macro (section 7.5)
=======================  ===  =====  =========  ========================================================

3.5  Clocks, reset and test
---------------------------

The clock, reset and test ports of the slice are listed below.
``SLICE_SCAN_CHAINS`` is fixed at the first synthesis (section 10).

=========  ===  ==================  =========  ===================================================
Port       Dir  Width               Reset      Description
=========  ===  ==================  =========  ===================================================
core_clk   in   1                              Core clock
shift_clk  in   1                              Shift clock of this slice, shift_clk k for slice k
rst_n      in   1                              Reset, active low, asynchronous assertion
test_mode  in   1                              1 in shift and capture
scan_en    in   1                              1 in shift
scan_in    in   SLICE_SCAN_CHAINS              Scan chain inputs
scan_out   out  SLICE_SCAN_CHAINS   not reset  Scan chain outputs
=========  ===  ==================  =========  ===================================================


4  Host requests
================

4.1  Address map
----------------

``host_req_addr`` is a line address of 64-byte lines. Writes are whole lines.
The fields of the address are listed below.

===========  =============================================================
Bits         Meaning
===========  =============================================================
[32]         Alias window. 1 for a snapshot read
[31:28]      Region
[1:0]        Slice that owns the line
[31:2]       Line address within the slice (``req_addr`` at the slice)
===========  =============================================================

4.2  Request kinds
------------------

The request kind follows from ``host_req_write`` and the alias bit. The
outcome of each kind is listed below.

==========  =====  =========================================================================
Write       Alias  Kind and outcome
==========  =====  =========================================================================
0           0      Live read. Returns the live line
1           0      Write. Replaces the live line, and logs the old line when the region is
                   enabled and this is the first write to the line since the open
0           1      Snapshot read. Returns the line as it was when the region's snapshot was
                   opened
1           1      Refused. An error completion is returned and nothing changes
==========  =====  =========================================================================

4.3  Responses
--------------

Every response comes from the slice that owns the line. The responses are
listed below.

=============================================  =====  =====  ==========================
Request and state                              write  error  Data
=============================================  =====  =====  ==========================
Live read                                      0      0      Live line
Write                                          1      0      None
Write into the alias window                    1      1      None
Snapshot read, region enabled and not lost     0      0      Line of the snapshot
Snapshot read, region disabled                 0      1      None
Snapshot read, region lost (section 9.4)       0      1      None
=============================================  =====  =====  ==========================

A write completion is returned once the live write has been taken on the
DRAM port. The host keeps its tags unique among its outstanding requests. The
engine carries them unchanged and does not check them.

4.4  Ordering
-------------

Requests to one line take effect in the order in which the host port accepted
them. The alias bit is ignored for this purpose, so a snapshot read and a
write of the same line are ordered too. A live read returns the data of the
last write to the line accepted before it. Requests to different lines are
not ordered, and responses return in any order.

4.5  Flow control
-----------------

``host_req_ready`` is low in these states:

* while ``core_rst_n`` is asserted, from the assertion edge on
* after a core reset or MBIST, until initialization has ended
  (STATUS.INIT_DONE)
* while a snapshot command or MBIST runs (STATUS.CMD_BUSY, STATUS.MBIST_BUSY)
* while any slice holds fewer tracker or write-data credits than the requests
  that may already be in the top's pipeline toward it

The decision never depends on the request being presented, so a slice that is
short of credits holds back requests to every slice.

``host_rsp_ready`` may be held low for any time. The engine then keeps its
responses in the response staging. When that is full, the slices stop sending
responses, then stop taking DRAM responses that carry host data
(section 6.3), and the host port closes once the credits run out.

4.6  Latency
------------

The index-hit latency is 8 cycles. It is counted from the rising edge at
which the host handshake takes place to the first rising edge at which
``dramk_req_valid`` is high with the request's first DRAM request, and holds
under these conditions:

* the request is a live read, or it finds its line in the index cache
* no earlier request to the same line is in flight
* no other request is in the slice's pipeline, and ``dramk_req_ready`` is high

The stages are given in the plan, section 4.


5  Snapshots and the version index
==================================

5.1  Epochs and regions
-----------------------

Each region has an 8-bit epoch and an enable bit. Both are 0 after a core
reset and after MBIST. Every snapshot command on a region (an open or a
close) increments its epoch, so every index entry of the earlier epoch becomes
stale at once. The top stamps the current epoch and the region's enable and
lost bits on each request as it enters, so a command takes effect at one
point in the request stream.

An index entry records that a line was logged. It holds the line, the epoch
in which it was logged and the log offset (segment and slot) of the copy. An
entry is current when its epoch equals the current epoch of its region, which
is line bits [29:26]. A line is logged in this epoch when a current entry
exists for it.

5.2  Logging and log segments
-----------------------------

The first write to a line of an enabled region that is not lost, in the
current epoch, issues a read of the old line and the live write right behind
it. When the old line returns, it is written to the next free slot of the
region's log in the slice's channel (the log append), and a current entry
points to that slot. Later writes to the line in the same epoch write the
live line only. Writes to a disabled or lost region are plain writes.

A log segment holds 65,536 lines. Each slice keeps, for each region, the
segment it is filling and the next slot. Slots are used in increasing order
from 0. The slice asks the top for a segment when it has to log a line and
holds none for the region (after initialization and after each command on the
region) or when the next slot would pass 65,535. Only the log append of the
write that needs the segment waits for the answer. Its old-line read and live
write issue without it.

The top keeps one free list of the 256 segments, shared by the four slices.
After initialization it holds segments 0 to 255 in increasing order. Segments
are granted from its head. A granted segment belongs to its region and slice
until the next command on that region, which returns all of the region's
segments to the tail of the list. A segment number is therefore never held by
two slices or two regions at once.

5.3  Index cache
----------------

Each slice caches index entries in 256 sets of 4 ways. The set and tag of a
line are:

::

   set = line[7:0] ^ line[15:8]
   tag = line[29:8]

The entries of a set form one row in each of the two 256 x 128 macros. Way w
occupies bits [32w+31:32w] of both rows, with the fields listed below. A
dirty bit for each way and a 3-bit pseudo-LRU for each set are kept in flops.

==========  =========  =========  ==============================================
Macro       Bits       Field      Meaning
==========  =========  =========  ==============================================
Tags        [31]       valid      Way holds an entry
Tags        [30:9]     tag        line[29:8]
Tags        [8:1]      epoch      Epoch in which the line was logged
Tags        [0]        spare      Written as 0
Offsets     [31:24]    segment    Segment of the copy
Offsets     [23:8]     slot       Slot of the copy
Offsets     [7:0]      spare      Written as 0
==========  =========  =========  ==============================================

The macros have no write mask, so every update is a read-modify-write of
whole rows through the lookup pipeline. An update that meets an earlier
update of the same set not yet written takes the newer row, by forwarding or
by a stall.

An entry is inserted into the lowest invalid way, or else the lowest way that
holds a stale entry, or else the way that the pseudo-LRU names. A victim that
is dirty and current is moved into the victim buffer and written back
(section 5.4). Any other victim is dropped. Only writes insert entries. A
snapshot read that misses does not fill the cache.

The victim buffer holds 32 entries. Every lookup searches it beside the four
ways, and a match in it counts as a hit on a current entry. A victim leaves
the buffer when its bucket write has been issued, or when it is dropped from a
full bucket. While the buffer is full, a fill that would evict a dirty current
entry waits.

If a slice holds an entry for a line in its cache or victim buffer, that entry
is the newest for the line anywhere, so the bucket table is consulted only
on a miss.

5.4  Buckets
------------

Each slice keeps a table of 2^TABLE_SIZE buckets in its channel. A bucket is
one DRAM line of eight 64-bit entries. Entry i occupies bits [64i+63:64i]
with the fields listed below.

=========  =======  =================================================
Bits       Field    Meaning
=========  =======  =================================================
[63]       valid    Entry in use
[62:33]    line     Line address within the slice
[32:25]    epoch    Epoch in which the line was logged
[24:17]    segment  Segment of the copy
[16:1]     slot     Slot of the copy
[0]        spare    Written as 0
=========  =======  =================================================

The bucket of a line is the low TABLE_SIZE bits of a 24-bit XOR fold of the
line address. The fold mixes every line bit into the low byte, and for a
fixed value of line[29:24] it maps the low 24 bits one to one.

::

   c        = line[23:16] ^ {2'b00, line[29:24]}
   hash     = {c, line[15:8] ^ c, line[7:0] ^ {line[11:8], line[15:12]} ^ c}
   bucket   = hash[TABLE_SIZE-1:0]

For example, line 30'h0123_4567 folds to 24'h22_6711, which is bucket
16'h6711 at the default size of 16.

On a miss in the cache and the victim buffer, the slice fetches the line's
bucket and searches its valid entries for the line. A current entry there
means that the line is logged in this epoch.

A write-back is a fetch, merge and write of the victim's bucket, because DRAM
writes whole lines. The victim is merged into the fetched bucket by the first
rule that applies:

1. a valid entry for the same line is replaced
2. else the lowest invalid entry is taken
3. else the lowest stale entry is replaced
4. else the bucket is full, the victim is dropped and the bucket is not
   written (section 9.4)

Write-backs are issued in the order of eviction. The next write-back is that
of the oldest victim whose bucket fetch has not been issued. A bucket is
locked from the issue of a miss fetch until the fetch has returned, and from
the cycle in which one of its victims becomes the next write-back until that
victim's bucket write has been issued or the victim is dropped. No other
fetch of a locked bucket issues. A lookup that needs a locked bucket waits,
and a victim being written back stays in the victim buffer, so it is found
there meanwhile.

The next write-back waits only for the fetches and write-backs of its bucket
that were issued before it locked the bucket. It therefore goes ahead of every
later lookup of that bucket, and a stream of lookups of one bucket cannot
hold back its write-backs.

5.5  DRAM address map
---------------------

``dram_req_addr`` is a line address within the slice's channel. Its three
areas are listed below.

==============  ========================================  ======================================
Area            Address                                   Size
==============  ========================================  ======================================
Live lines      ``{2'b00, req_addr[29:0]}``               2^30 lines
Log slots       ``32'h4000_0000 + {segment, slot}``       256 segments of 65,536 lines
Bucket table    ``32'h8000_0000 + bucket``                2^TABLE_SIZE buckets
==============  ========================================  ======================================

5.6  DRAM requests by request and index state
---------------------------------------------

The DRAM requests that each host request issues, and the change it makes to
the index, are listed below. "Hit" includes a match in the victim buffer. A
write whose region is enabled and not lost is called logged when its region's
index holds a current entry for the line.

====================================================  ===========================================  ===========================
Request and index state                               DRAM requests, in issue order                Index change
====================================================  ===========================================  ===========================
Live read                                             live read                                    none
Write, region disabled or lost                        live write                                   none
Write, hit on a current entry                         live write                                   none
Write, hit on a stale entry                           old-line read, live write, log append        way rewritten, dirty
Write, miss, bucket holds a current entry             bucket fetch, old-line read, live write      entry inserted clean
Write, miss, no current entry in the bucket           bucket fetch, old-line read, live write,     entry inserted dirty
                                                      log append
Snapshot read, hit on a current entry                 log read                                     none
Snapshot read, hit on a stale entry                   live read                                    none
Snapshot read, miss, no current entry in the bucket   bucket fetch, live read                      none
Snapshot read, miss, current entry in the bucket      bucket fetch, live read, log read            none
Alias write, or snapshot read of a disabled or lost   none                                         none
region
====================================================  ===========================================  ===========================

On a miss, the bucket fetch is issued in parallel with the old-line read or
the live read, in either order. A read whose data turns out not to be needed
is dropped when it returns. The live write always issues after the old-line
read of the same write, and the log append after the old line has returned.
An insertion that evicts a dirty current entry adds a write-back of two
requests (bucket fetch, bucket write). A write that finds no free segment is
described in section 9.4.


6  DRAM port
============

6.1  Requests and ordering
--------------------------

The slice issues at most one request per cycle. Every read gets exactly one
response with its tag, in any order. Writes are posted and get no response.
The memory must perform requests to one address in the order of issue. The
engine relies on that order where it issues a write behind a read or a read
behind a write of the same address (old-line read and live write, log append
and a later log read, bucket write and a later bucket fetch).

6.2  Tags
---------

The tag of a read is the slice's own. The memory returns it unchanged on the
response and must not depend on its value. The tags of a slice's outstanding
reads are distinct. A live read, and the log read of a snapshot read, carry
the host tag in bits [15:0], so their data goes to the slice's response path
without a lookup. Bits [23:16] tell the kind of read and further fields of
the slice. They are not specified here.

6.3  Response acceptance
------------------------

``dram_rsp_ready`` is low only in these cases:

* while the slice is in reset
* while MBIST runs, when no read is outstanding
* while the slice's queue of host data toward the top (three places) is full
  or about to be

Host data is the data of a live read or of the log read of a snapshot read.
The queue grows only while the slice is short of response credits. It drains
one response per cycle, so the ready can stay low for a few cycles after
credits have returned, while the slice holds one or two of them. Bucket
fetches, old-line reads and the live reads of snapshot reads that missed have
their space reserved before they issue, so they never cause the ready to fall.
From the end of a core reset until initialization ends, the ready is high and
every response is dropped.

6.4  Longest response time
--------------------------

The memory must present every read response within 1,024 cycles of the
request's handshake. Cycles in which the slice holds ``dram_rsp_ready`` low,
or is in reset, are not counted. The testbench's memory model answers in 200
cycles. A longer response time affects only the dropping of responses after
a reset (section 11.5).


7  Top and slice protocol
=========================

7.1  Requests and their credits
-------------------------------

The top sends a request only while it holds a tracker credit for the slice
and, for a request with ``req_write`` high, a write-data credit. After a core
reset the top holds no credit. Once its reset ends, each slice hands out its
whole allotment as pulses, ``TRACKER_ENTRIES`` (112) on ``req_credit`` and 12
on ``req_wcredit``, at most one pulse of each kind per cycle, so the top never
needs to know ``TRACKER_ENTRIES``. The top's credit counters hold up to 128.

Every request takes a tracker entry. The slice sends one ``req_credit`` pulse
for each request once its entry has been freed. An entry is freed at these
points:

* live read, and snapshot read that hits: when its read has issued
* write: when its live write has issued and, for a write that is logged, its
  log append has issued, or its bucket has shown it to be logged already
* snapshot read that misses: when the bucket has returned and the read that
  answers it has issued, or its live read's data has been passed on
* refused request: when its response has been sent

A request has issued once it has entered the two-place output stage of the
DRAM port, where it may still wait for ``dram_req_ready``.

The slice sends one ``req_wcredit`` pulse for each request with ``req_write``
high once its data is no longer held. The write data waits in one of the 12
write-data lines of the line buffer only until its live write has issued.
Either credit pulse is sent at most once per cycle, and a slice that frees
two in one cycle sends them in consecutive cycles.

``req_epoch`` equals the number of ``ctl_open_valid`` pulses for the
request's region since the last ``ctl_init_start``, modulo 256.
``req_region_enabled`` and ``req_region_lost`` are the top's bits at the time
it stamped the request.

7.2  Responses and their credits
--------------------------------

The slice sends a response only while it holds a response credit. After a
core reset it holds none. The top grants the first credits during
initialization, after ``ctl_init_start``, and then one credit for each freed
place of the egress buffer of the slice's pair bus. At most 8 credits are
outstanding to one slice. Credits are kept through MBIST and initialization.

7.3  Segments
-------------

The slice raises ``seg_req_valid`` for one cycle with the region, and has at
most one segment request outstanding. The top answers each request once with
``seg_rsp_valid``, carrying either a segment in ``seg_rsp_segment`` or
``seg_rsp_empty`` high. It serves the four slices in any order.

7.4  Control
------------

The control pulses below are sent by the top only while the slice is idle.
Their effect in the slice is listed below.

=================  ============================================================================
Pulse              Effect in the slice
=================  ============================================================================
ctl_open_valid     A command on the region has happened. The slice drops its segment and
                   slot for the region and clears its lost bit for the region
ctl_scrub_valid    Removes every entry of the region from the index cache and the bucket
                   table. A removed entry is written as 0 in the bucket table and in the
                   tag row of the index cache. ``ctl_busy`` is high until this is done
ctl_init_start     Clears the index cache, the log pointers and the lost bits, writes an
                   empty bucket (every bit 0) to each of the 2^ctl_table_size buckets, and
                   drops every DRAM response. ``ctl_busy`` is high until the last bucket
                   write has issued, and for at least 1,024 cycles
=================  ============================================================================

``ctl_busy`` is high from the second cycle after the pulse is sampled at the
latest. The top ignores ``ctl_busy`` for 4 cycles after each pulse.

``ctl_idle`` is high when no tracker entry is in use, no index update, bucket
operation, segment request or DRAM read is outstanding, the victim buffer and
the line buffer are empty, no credit or response waits to be sent and
``ctl_busy`` is low. It falls by the second cycle after a request is sampled
on ``req_valid``. It is low in reset, and after a reset it rises once the
credit allotment has been handed out.

``ctl_bucket_full_valid`` pulses once for each entry dropped from a full
bucket, with the region of the entry.

7.5  Memory test
----------------

The top raises ``mbist_en`` only while the slice is idle, and sends no request
or control pulse while it is high. While ``mbist_en`` is high the test port
overrides every macro access, and every test access goes to all five macros
at once. ``dram_req_valid`` and ``dram_rsp_ready`` are low within two cycles
after ``mbist_en`` rises, and stay low while it is high. A cycle with
``mbist_ce`` high reads (``mbist_we`` low) or writes (high) row
``mbist_addr``. A macro with fewer rows ignores rows at or above its depth.
Writes put ``mbist_data`` on every bit. A read with ``mbist_compare`` high is
compared with ``mbist_data`` on every bit, and a mismatch sets the macro's
``mbist_fail`` bit by the fourth cycle after the read was sampled. The fail
bits are sticky while ``mbist_en`` is high. Within three cycles after
``mbist_en`` falls they clear and ``dram_rsp_ready`` rises. After MBIST the
macro contents are undefined, and the slice takes requests again only after
the next ``ctl_init_start`` has finished.

The macros of a slice are numbered as listed below.

=====  ===================  ==================================
Bit    Macro                Use
=====  ===================  ==================================
0      256 x 128            Index tags
1      256 x 128            Index offsets
2      128 x 64             Tracker payload
3      64 x 256             Line buffer, bits [255:0]
4      64 x 256             Line buffer, bits [511:256]
=====  ===================  ==================================


8  Registers
============

8.1  Register map
-----------------

The registers are 32 bits wide and are addressed by byte on ``apb_paddr``.
They are listed below. Bits not named read as 0 and ignore writes. Every
register is held in the ``core_clk`` domain.

=============  ==============  =======  ============  ==============================================
Offset         Name            Access   Reset         Fields
=============  ==============  =======  ============  ==============================================
0x000          ID              RO       0x5356_4501   Identification
0x004          CONTROL         W1S      0             [0] INIT_START, [1] MBIST_START
0x008          STATUS          RO/W1C   0             Section 8.2
0x00C          IRQ_ENABLE      RW       0             [12:8] enables for STATUS[12:8]
0x010          TABLE_SIZE      RW       16            [4:0] log2 of the buckets per slice, 8 to 24
0x014          COMMAND         WO       0             [3:0] region, [9:8] operation
0x018          REGION_ENABLE   RO       0             [15:0] one bit per region
0x01C          LOST_REGIONS    RO       0             [15:0] one bit per region
0x020 + 4r     EPOCH[r]        RO       0             [7:0] epoch of region r, r = 0 to 15
0x060          FREE_COUNT      RO       0             [8:0] free log segments
0x064          MBIST_RESULT    RO       0             [22:0] failing macros
=============  ==============  =======  ============  ==============================================

8.2  Register fields
--------------------

The fields of STATUS are listed below. The W1C bits are events, and each can
raise the interrupt.

=====  ====================  ======  =====================================================================
Bit    Field                 Access  Meaning
=====  ====================  ======  =====================================================================
0      INIT_DONE             RO      Initialization has ended. Cleared by a core reset and when MBIST starts
1      INIT_BUSY             RO      Initialization runs
2      CMD_BUSY              RO      A snapshot command runs
3      MBIST_BUSY            RO      MBIST runs, from the start of its drain
4      MBIST_PASS            RO      The last MBIST run found no fault
5      MBIST_FAIL            RO      The last MBIST run found a fault
8      SNAPSHOTS_DISCARDED   W1C     MBIST has ended and every snapshot was discarded
9      FREE_LIST_EMPTY       W1C     A segment request found the free list empty
10     BUCKET_FULL           W1C     An index entry was dropped from a full bucket
11     EPOCH_SCRUB           W1C     A region was scrubbed because its epoch wrapped from 255 to 0
12     CMD_DONE              W1C     A snapshot command has ended
=====  ====================  ======  =====================================================================

The operations of COMMAND are listed below.

=========  =========  ===============================================================
[9:8]      Operation  Effect on region [3:0]
=========  =========  ===============================================================
0          none       Ignored
1          open       Discards the region's snapshot if it has one and opens a new one
2          close      Discards the region's snapshot and disables the region
3          none       Ignored
=========  =========  ===============================================================

The bits of MBIST_RESULT are listed below. A bit is set when that macro
failed in the last MBIST run.

=========  ================================================
Bits       Macros
=========  ================================================
[4:0]      Slice 0, numbered as in section 7.5
[9:5]      Slice 1
[14:10]    Slice 2
[19:15]    Slice 3
[20]       Response staging, bits [255:0]
[21]       Response staging, bits [511:256]
[22]       Context and segment links (256 x 64)
=========  ================================================

8.3  Access rules
-----------------

The registers follow the rules below.

* A write is taken by the core side in one cycle. A read returns the value of
  the cycle in which the core side serves it.
* CONTROL.INIT_START is taken only while INIT_DONE, INIT_BUSY and MBIST_BUSY
  are 0. CONTROL.MBIST_START is taken only while CMD_BUSY, INIT_BUSY and
  MBIST_BUSY are 0. A write with both bits set starts MBIST only. CONTROL
  reads as 0.
* TABLE_SIZE takes a written value from 8 to 24 until INIT_START is first
  taken after a core reset. Other values, and every write after that, are
  ignored until the next core reset. MBIST does not unlock it.
* COMMAND is taken only while INIT_DONE is 1 and CMD_BUSY and MBIST_BUSY are
  0. Otherwise it is ignored. COMMAND reads as 0.
* Writing 1 to a W1C bit clears it. An event that sets the bit in the same
  cycle wins.
* A write to a read-only register is ignored, without an error.
* An address from 0x068 to 0xFFF, or with ``apb_paddr[1:0]`` not 0, is
  undefined. A transfer to it ends with ``apb_pslverr`` high, reads 0 and
  changes nothing.

8.4  APB transfers
------------------

The APB side passes each transfer to the register file on ``core_clk`` by a
request and acknowledge handshake through two-stage synchronizers, and ends
the transfer with ``apb_pready`` once the acknowledge has returned. While the
core domain is out of reset, every access phase lasts at most 8 ``apb_clk``
cycles. While the core domain is in reset, a transfer ends with
``apb_pslverr`` high, reads 0 and has no effect. The behaviour at each reset
is given in section 11.

8.5  Interrupt
--------------

``irq`` is the OR of STATUS[12:8] masked by IRQ_ENABLE[12:8], registered on
``apb_clk``. It follows a change of either register within 4 ``apb_clk``
cycles. It is low while ``apb_rst_n`` is asserted.


9  Initialization, commands and limits
======================================

9.1  Initialization
-------------------

After a core reset every snapshot is discarded. The epochs, enables and lost
bits are 0, FREE_COUNT reads 0, the host port is closed and the APB port is
open. Software may write TABLE_SIZE (default 16) and then writes
CONTROL.INIT_START. The top then rebuilds the free list, sends
``ctl_init_start`` with the size to every slice, and sets INIT_BUSY. Each
slice clears its index cache and its bucket table and drops every DRAM
response. Initialization lasts at least 1,024 cycles, and about 2^TABLE_SIZE
cycles at one bucket write per cycle. When every slice has lowered
``ctl_busy`` and the free list holds 256 segments, INIT_BUSY falls, INIT_DONE
rises and the host port opens. TABLE_SIZE stays locked until the next core
reset.

9.2  Snapshot commands
----------------------

A COMMAND write that is taken runs these steps:

1. CMD_BUSY is set and the host port closes from the next cycle.
2. The top waits until every accepted request has been answered to the host
   and all four slices report ``ctl_idle``.
3. If the region's epoch is 255, every slice scrubs the region
   (``ctl_scrub_valid``) and EPOCH_SCRUB is set.
4. The region's segments in every slice are returned to the free list.
5. ``ctl_open_valid`` is sent to every slice, the epoch is incremented
   (255 wraps to 0), the enable is set for an open and cleared for a close,
   and the lost bit is cleared.
6. The host port reopens, CMD_BUSY is cleared and CMD_DONE is set.

Requests accepted before the host port closes for the command (step 1) are
handled with the old epoch and enable. No request is accepted from then until
the command has ended, and every later request uses the new ones, even before
the APB transfer has ended. The drain waits for the host to take its
responses. A scrub takes about two cycles for each bucket of the table.

9.3  MBIST
----------

A CONTROL.MBIST_START that is taken sets MBIST_BUSY, clears INIT_DONE,
MBIST_PASS and MBIST_FAIL, and closes the host port. The top drains as for a
command, then keeps every port closed and runs March C- over rows 0 to 255 of
all 23 macros at once, which takes about 2,600 cycles. It then writes
MBIST_RESULT, sets MBIST_PASS or MBIST_FAIL, discards every snapshot as a core
reset does (FREE_COUNT reads 0 until the next initialization rebuilds the free
list), sets SNAPSHOTS_DISCARDED and clears MBIST_BUSY. The whole initialization
of section 9.1 follows, and waits for CONTROL.INIT_START.

9.4  Limits
-----------

The three limits of the snapshot store are handled as listed below.

=====================  ==============================================================================
Limit                  Outcome
=====================  ==============================================================================
Empty free list        The write that needed the segment completes without a log copy and its index
                       entry is left unchanged. The slice marks the region lost, the top sets
                       LOST_REGIONS[r] and FREE_LIST_EMPTY
Full bucket            The victim is dropped and the bucket is not written. The slice marks the
                       region lost and pulses ``ctl_bucket_full_valid``, and the top sets
                       LOST_REGIONS[r] and BUCKET_FULL
Epoch wrap             A command on a region whose epoch is 255 first scrubs the region from every
                       index and bucket table, sets EPOCH_SCRUB and then wraps the epoch to 0
=====================  ==============================================================================

A lost region's writes are plain writes and its snapshot reads get an error,
until the next command on the region. A slice applies its own lost bit from
the cycle it loses a copy, so every snapshot read that looks up a lost line
after the loss gets an error. Other slices apply it once LOST_REGIONS[r] is
set, and a snapshot read of the region accepted after that bit is visible on
APB gets an error in every slice. A snapshot read of another line of the
region accepted in between may return its line or an error.


10  Scan and test mode
======================

The modes are set by two static pins, as listed below. ``test_mode`` and
``scan_en`` change only while the shift clocks are stopped.

=========  =========  =======  ====================================================
Mode       test_mode  scan_en  Clocks
=========  =========  =======  ====================================================
func       0          0        core_clk and apb_clk. MBIST runs in this mode
shift      1          1        shift_clk0 to shift_clk3, 100 MHz
capture    1          0        shift_clk0 to shift_clk3, 100 MHz
=========  =========  =======  ====================================================

The shift clocks are divided from ``test_clk`` by a two-bit Johnson counter,
which every rising edge of ``test_clk`` clears while ``test_mode`` is 0. After
``test_mode`` rises, ``shift_clk0`` rises at the first rising edge of
``test_clk`` and ``shift_clk`` k one ``test_clk`` period (2.5 ns) later for
each k, each with a 10 ns period and a 50% duty cycle. ``shift_clk_out`` is
``shift_clk0`` forwarded to a port, so the tester sees the phase on which the
scan ports are timed. It is gated by ``test_mode``, so it is low in func
mode whether or not ``test_clk`` runs.

In test mode every register of the top, those of the APB domain included, is
clocked by ``shift_clk0``, and every register of slice k by ``shift_clk`` k.
The reset synchronizers are bypassed, so ``core_rst_n``, ``apb_rst_n`` and
the slice's ``rst_n`` act directly.

Each chain holds at most 300 flops and is clocked by one shift clock. The
scan vector of the top holds the top's own chains in its lowest bits and then
the chains of slices 0 to 3, so chain c of slice k is bit
``TOP_SCAN_CHAINS + k * SLICE_SCAN_CHAINS + c``. The chain counts are fixed
at the first synthesis. ``scan_out`` is tied low in the RTL and the chains
are stitched after placement. The timing of the scan ports is specified in
the plan, section 7.


11  Resets
==========

11.1  Reset lengths
-------------------

Each reset is asserted asynchronously and released through a two-stage
synchronizer on its own clock. No port accepts a transfer while the logic
behind it is in reset: the ready outputs (``host_req_ready``,
``dramk_rsp_ready``, ``apb_pready``) and the valid outputs
(``host_rsp_valid``, ``dramk_req_valid``) are forced low by the
asynchronously asserted reset, ahead of their registers. The minimum lengths
are listed below, counted while the named clock runs.

==============  ===================  ==================================================================
Reset           Minimum length       Reason
==============  ===================  ==================================================================
core_rst_n      40 core_clk cycles   Three apb_clk periods (31.5 cycles) for the APB side to take the
                                     reset through its two-stage synchronizer and abandon its request,
                                     plus the two synchronizer stages that carry the request's fall
                                     into core_clk, so that the core side leaves reset with no request
                                     pending
apb_rst_n       4 apb_clk cycles     One cycle for the APB side to drop its request, and the two
                                     synchronizer stages of the returning acknowledge, so that the APB
                                     side leaves reset with the handshake at rest
rst_n (slice)   16 core_clk cycles   Driven from the top's synchronized core reset, which lasts at
                                     least as long as core_rst_n
==============  ===================  ==================================================================

11.2  Core reset alone
----------------------

A core reset ends every transfer on the host and DRAM ports at its assertion.
A request presented on the host port is not accepted. Accepted requests not
yet answered get no response, and a response not yet taken is withdrawn. A
DRAM request not yet taken is withdrawn, and DRAM reads already taken are
answered later and dropped (section 11.5). Live lines hold every write taken
on the DRAM port before the reset. Every snapshot is discarded, the registers
take their reset values, TABLE_SIZE is unlocked and the host port stays
closed until initialization has ended (section 9.1).

An APB transfer in progress ends in one of two ways, and which one is free.
If the core side has already answered it, it ends normally, and a write it
made is then cleared by the reset. Otherwise it ends with ``apb_pslverr``
high and no effect. The APB side takes the core reset through a two-stage
synchronizer on ``apb_clk``, so no transfer ends with an error at the first
``apb_clk`` edge after ``core_rst_n`` falls. The core side never carries out,
after its reset, a transfer that started before it. ``irq`` falls within 4 ``apb_clk`` cycles
because STATUS and IRQ_ENABLE are cleared.

11.3  APB reset alone
---------------------

An APB reset ends the transfer in progress at its assertion, and
``apb_pready``, ``apb_pslverr`` and ``irq`` are low while it lasts. A write
that the core side had already taken takes effect, and one it had not taken
has none. The core domain and its registers are not affected, so host
traffic, a running command, initialization and MBIST go on. A transfer that
starts in the first cycle after the reset ends waits while the synchronizer
releases and then completes normally.

11.4  Both resets
-----------------

When both resets are asserted, each domain behaves as in sections 11.2 and
11.3, in either order of assertion and release. While the core domain is
still in reset, APB transfers end with ``apb_pslverr`` high.

11.5  DRAM responses from before a reset
----------------------------------------

A response that arrives while the slice is in reset waits, because
``dram_rsp_ready`` is low. From the end of the reset until initialization
ends, every response is taken and dropped. Initialization lasts at least the
longest response time of section 6.4, so every response to a read from
before the reset has arrived before the host port opens, and the slice can
reuse every tag at once.


12  Requests that meet
======================

The outcomes where requests meet on one address or one resource are listed
below. Where the order is free, the table says so.

========================================  =====================================================================
Case                                      Outcome
========================================  =====================================================================
**One line**
Requests to one line                      Take effect in the order of acceptance, alias bit ignored
Write, then snapshot read                 The read returns the line of the snapshot, never the new data
Snapshot read, then first write           The read returns the line before the write
Several writes after an open              Only the first is logged. The copy is the line before it
Request meets a release                   A request that matches an entry in the cycle in which that entry
                                          is released, or one cycle before it, does not wait for it. The
                                          matched entry number is carried into the allocation cycle and the
                                          order link is dropped if that entry is released in either cycle
Live read of a line being logged          Returns the last write accepted before it
**One index set**
Updates in consecutive cycles             Both entries are kept. Each line is logged once
Update during a fill                      The fill merges into the current row and keeps the update
Evicted line accessed again               Found in the victim buffer until its bucket write issues. It is
                                          not logged a second time
**One bucket**
Write-back                                Fetch, merge and write with the bucket locked
Two evictions into one bucket             The second write-back waits for the first bucket write. Both
                                          entries are kept
Write-back and later lookups              Once the victim is the next write-back, its fetch and bucket write
                                          go ahead of the fetch of every later lookup of the bucket
                                          (section 5.4)
Lookup during a write-back                Waits for the bucket write. The victim answers meanwhile
Full bucket                               Section 9.4
**One log segment**
Segment used up                           The log append that needs slot 65,536 waits for a new segment
Two slices ask in one cycle               Served in either order, with different segments
Empty free list                           Section 9.4
**Other resources**
Snapshot command and host traffic         Split where the host port closes for the command
                                          (section 9.2)
APB and host                              A register read during a command returns the old or the new
                                          value, which one is free. TABLE_SIZE is locked from INIT_START.
                                          A W1C write loses to an event in the same cycle
MBIST and host traffic                    Requests accepted before the MBIST_START transfer ends are
                                          answered. No request is accepted until initialization has ended
Two pair buses answer in one cycle        Both responses reach the host, in either order
DRAM responses from before a reset        Dropped (section 11.5)
Resets in mid-transfer                    Section 11
========================================  =====================================================================
