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
which drops valid at once. Ready may rise and fall in any cycle and never
depends on valid in the same cycle.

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
irq                out  1      0          Interrupt, level, active high (section 8.3)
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
scan_out           out  TOP_SCAN_PINS   0          Scan chain outputs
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
ctl_scrub_region         in   4                 Region to remove
ctl_idle                 out  1      0          No work in the slice (section 7.2)
ctl_busy                 out  1      0          Initialization or scrub running
ctl_bucket_full_valid    out  1      0          Pulse, an index entry was dropped from a full bucket
ctl_bucket_full_region   out  4      not reset  Region of the dropped entry
mbist_en                 in   1                 Memory test mode, overrides every macro access
mbist_ce                 in   1                 Test access enable
mbist_we                 in   1                 Test write
mbist_addr               in   8                 Test row address
mbist_data               in   1                 Test data background, replicated over the row
mbist_compare            in   1                 Compare the read data with the background
mbist_fail               out  5      0          Sticky fail flag per macro (section 7.4)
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
scan_out   out  SLICE_SCAN_CHAINS   0          Scan chain outputs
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
Snapshot read, region lost (section 9.2)       0      1      None
=============================================  =====  =====  ==========================

A write completion is returned once the live write has been issued to the
DRAM port. The host keeps its tags unique among its outstanding requests. The
engine carries them unchanged and does not check them.

4.4  Ordering
-------------

Requests to one line take effect in the order in which the host port accepted
them. The alias bit is ignored for this purpose, so a snapshot read and a
write of the same line are also ordered. A read returns the data of the last
write to the line accepted before it. Requests to different lines are not
ordered, and responses return in any order.

4.5  Flow control
-----------------

``host_req_ready`` is low while ``core_rst_n`` is asserted, until
initialization has finished (STATUS.INIT_DONE), while a snapshot command or
MBIST runs, and while a slice has too few tracker or write-data credits for
the requests already in the top's pipeline. It never depends on the request
being presented.

``host_rsp_ready`` may be held low for any time. The engine then keeps its
responses, and once its buffers are full it stops taking DRAM responses that
carry host data (section 6.3) and then host requests.

4.6  Latency
------------

For a request that hits in the index cache, with no earlier request to the
same line in flight, no other request in the slice's pipeline and
``dramk_req_ready`` high, ``dramk_req_valid`` is high with the request's
first DRAM request in the eighth cycle, counting the cycle after the host
handshake edge as the first. The same bound holds for a live read. The stages
are given in the plan, section 4.


5  Snapshots and the version index
==================================

5.1  Epochs and regions
-----------------------

Each region has an 8-bit epoch and an enable bit, both 0 after a core reset.
The epoch is stamped on each request as it enters the top, so an open or
close takes effect at one point in the request stream.

5.2  Logging
------------

The first write to a line of an enabled region in the current epoch reads the
old line, writes the new line right behind that read, and appends the old
line to the region's log in the slice's channel. Later writes to the line in
the same epoch write the live line only.

5.3  Index cache
----------------

Text to follow.

5.4  Buckets
------------

Text to follow.

5.5  DRAM address map
---------------------

``dram_req_addr`` is a line address within the slice's channel. The three
areas are listed below.

==============  ========================================  ======================================
Area            Address                                   Size
==============  ========================================  ======================================
Live lines      ``{2'b00, req_addr[29:0]}``               2^30 lines
Log slots       ``32'h4000_0000 + {segment, slot}``       256 segments of 65,536 lines
Bucket table    ``32'h8000_0000 + bucket``                2^TABLE_SIZE buckets
==============  ========================================  ======================================


6  DRAM port
============

Text to follow.


7  Top and slice protocol
=========================

Text to follow.


8  Registers
============

8.1  Register map
-----------------

The registers are 32 bits wide and are addressed by byte on ``apb_paddr``.
They are listed below. Bits not named read as 0 and ignore writes.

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
0x064          MBIST_RESULT    RO       0             [22:0] failing macros (section 8.2)
=============  ==============  =======  ============  ==============================================

8.2  Register fields
--------------------

Text to follow.

8.3  Interrupt
--------------

``irq`` is the OR of STATUS[12:8] masked by IRQ_ENABLE[12:8], registered on
``apb_clk``.


9  Initialization, commands and limits
======================================

Text to follow.


10  Scan
========

Text to follow.


11  Resets
==========

Text to follow.


12  Requests that meet
======================

Text to follow.
