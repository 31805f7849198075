..
   ==================================================================
   interface.rst : ports, registers and their outcomes
   ==================================================================

===============================
Windsock-MFSR interface
===============================

The merger ``mfsr`` takes a 256-bit AXI4-Stream of headers, tile records and
samples on ``merge_clk``, and returns 36-bit RGB pixels on a 128-bit
AXI4-Stream on the same clock. Its registers are an AHB-Lite slave on
``fabric_clk``. Inside, six merge lanes (``mfsr_lane``) each take the four
words of a beat in five cycles from the distributor and return one pixel
record every 12 cycles to the normalizer. Formats, arithmetic and the
stream order are fixed in the Windsock-MFSR specification, sections 2 to
4, and are not repeated here.

1. Top ports
============

1.1 Clocks, resets and scan
---------------------------

The clock, reset and scan ports of ``mfsr`` are listed below.

=====================  =====  ======  ==========================================
Port                   Dir    Width   Use
=====================  =====  ======  ==========================================
``merge_clk``          in     1       merge clock, 869 ps
``fabric_clk``         in     1       register clock, 2.5 ns, asynchronous to
                                      ``merge_clk``
``merge_rst_n``        in     1       merge domain reset, active low,
                                      asserted asynchronously
``fabric_rst_n``       in     1       fabric domain reset, active low,
                                      asserted asynchronously
``scan_en``            in     1       scan shift enable, 0 in func
``scan_mode``          in     1       scan test mode, 0 in func
``scan_in``            in     56      chain inputs (chain ``8k + i`` is lane
                                      ``k`` chain ``i``, 48 to 54 top merge
                                      domain, 55 fabric domain)
``scan_out``           out    56      chain outputs, same numbering
=====================  =====  ======  ==========================================

The function holds at any ``merge_clk`` period from 869 ps and any
``fabric_clk`` period from 2.5 ns. Figures given in ``fabric_clk`` cycles
are those at 869 ps and 2.5 ns.

1.2 Input stream
----------------

The input stream ports are on ``merge_clk`` and are listed below.

=====================  =====  ======  ==========================================
Port                   Dir    Width   Use
=====================  =====  ======  ==========================================
``s_axis_tdata``       in     256     four 64-bit words, word ``k`` in bits
                                      ``64 k + 63`` to ``64 k``
``s_axis_tvalid``      in     1       beat valid
``s_axis_tready``      out    1       beat accepted, driven from a flip-flop
``s_axis_tlast``       in     1       last beat of a lane's input row
``s_axis_tdest``       in     3       lane 0 to 5
``s_axis_tuser``       in     2       beat kind (0 header, 1 records,
                                      2 samples, 3 reserved)
=====================  =====  ======  ==========================================

A beat transfers at a rising edge of ``merge_clk`` at which
``s_axis_tvalid`` and ``s_axis_tready`` are both 1. Every beat that
transfers is either delivered, as four words, to the ``in_*`` port of the
lane in ``s_axis_tdest``, or dropped with an error flag. Beats reach one
lane in the order in which they transfer. A header beat delivers only its
word 0 as a header, and its other words are ignored by the lane.

``s_axis_tready`` is driven from a flip-flop whose next value does not
depend on ``s_axis_tvalid``, and every transferred beat passes through a
two-beat input buffer. The port takes at most two beats in any three
cycles. A beat that cannot be delivered or dropped at once waits at the
head of the buffer, such as a header for lanes 0 to 5 before the register
image is applied or a beat for a lane whose beat buffer is full. While it
waits, the port can take one more beat, and ``s_axis_tready`` is 0 from
the cycle after that beat transfers until the waiting beat moves on. While
one beat waits and no beat is offered, ``s_axis_tready`` is 1 in every
other cycle. Each beat reaches its lane one cycle later than in release
3.0.

1.3 Output stream
-----------------

The output stream ports are on ``merge_clk`` and are driven from
flip-flops. They are listed below.

=====================  =====  ======  ==========================================
Port                   Dir    Width   Use
=====================  =====  ======  ==========================================
``m_axis_tdata``       out    128     three pixels of one unit, bits 127:108
                                      zero
``m_axis_tvalid``      out    1       beat valid
``m_axis_tready``      in     1       beat accepted
``m_axis_tlast``       out    1       last beat of a unit
``m_axis_tdest``       out    3       lane that produced the unit
=====================  =====  ======  ==========================================

Once ``m_axis_tvalid`` is 1, it stays 1 and the beat stays unchanged until
it transfers, except through ``merge_rst_n``. Each lane's beats leave in
raster order. Beats of different lanes interleave in an order that is not
specified, and a testbench checks each lane's sequence on its own.

1.4 AHB-Lite and interrupt
--------------------------

The AHB-Lite slave and the interrupt are on ``fabric_clk`` and are listed
below.

=====================  =====  ======  ==========================================
Port                   Dir    Width   Use
=====================  =====  ======  ==========================================
``ahb_hsel``           in     1       slave select
``ahb_haddr``          in     12      byte address, bits 11:2 select the word
``ahb_htrans``         in     2       NONSEQ and SEQ start a transfer, IDLE
                                      and BUSY are ignored
``ahb_hwrite``         in     1       1 write, 0 read
``ahb_hsize``          in     3       ignored, every access is a whole word
``ahb_hburst``         in     3       ignored
``ahb_hprot``          in     4       ignored
``ahb_hmastlock``      in     1       ignored
``ahb_hwdata``         in     32      write data, in the data phase
``ahb_hready``         in     1       previous transfer complete
``ahb_hrdata``         out    32      read data, in the data phase
``ahb_hreadyout``      out    1       0 in the first cycle of an ERROR response,
                                      otherwise 1
``ahb_hresp``          out    1       1 in both cycles of an ERROR response,
                                      otherwise 0 (OKAY)
``irq``                out    1       interrupt, high level
=====================  =====  ======  ==========================================

An address phase is taken at a rising edge of ``fabric_clk`` at which
``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are 1. The data phase is
the following cycle. A write updates its register at the end of the data
phase, so a read whose address phase is that data phase returns the new
value of a read-write register. A read of a listed register, and a write
to a writable one, has zero wait states and an OKAY response. A transfer to
an unlisted address, and a write to a read-only register, gets an ERROR
response (section 3.2). ``irq`` is 1 while some bit is 1 in both
``IRQ_STATUS`` and ``IRQ_ENABLE``, and is 0 in every cycle that follows one
in which ``STATUS.APPLIED`` is 0.

2. Lane ports
=============

Every lane port is on the lane's gated ``merge_clk`` and is registered
inside the lane beside its pin, and the top drives or receives each one
from a flip-flop. A word transfers at a rising edge at which ``in_valid``
and ``in_ready`` are both 1 at the pins, and a pixel record likewise on
``out_valid`` and ``out_ready``. The ports are listed below, and the pixel
record is laid out in the Windsock-MFSR specification, section 5.

=====================  =====  ======  ==========================================
Port                   Dir    Width   Use
=====================  =====  ======  ==========================================
``merge_clk``          in     1       gated by the lane's clock gate at the top
``merge_rst_n``        in     1       synchronous reset from the top's reset
                                      pipeline, active low
``in_valid``           in     1       word valid
``in_ready``           out    1       word accepted
``in_kind``            in     2       ``s_axis_tuser`` of the word's beat
``in_last``            in     1       ``s_axis_tlast``, on the beat's last word
``in_data``            in     64      header, record or sample word
``out_valid``          out    1       pixel record valid
``out_ready``          in     1       pixel record accepted
``out_last``           out    1       record of the unit's last pixel
``out_data``           out    132     six sums of one pixel
``cfg_cfa``            in     2       CFA pattern from the shadow, taken with
                                      each header
``sts_idle``           out    1       no unit in progress, buffers and output
                                      empty
``sts_order_error``    out    1       one-cycle pulse, beat dropped as
                                      misordered
``sts_header_error``   out    1       one-cycle pulse, header dropped
``sts_framing_error``  out    1       one-cycle pulse, ``in_last`` disagrees
                                      with the order
``scan_en``            in     1       scan shift enable
``scan_mode``          in     1       scan test mode
``scan_in``            in     8       chain inputs
``scan_out``           out    8       chain outputs, 0 in the RTL
=====================  =====  ======  ==========================================

Once ``out_valid`` is 1, it stays 1 and the record stays unchanged until it
transfers. The top masks ``in_ready`` and ``out_valid`` of a lane whose
clock gate is closed with its own copy of the enable, so a closed lane
never takes a word or repeats a record.

3. Registers
============

Every register is a 32-bit word, and bits not listed read 0 and ignore
writes. Reads of an unlisted address return 0, and writes to one are
ignored, and both get an ERROR response (section 3.2). A write to a
register whose access is RO is ignored and gets the ERROR response too.
The fields are listed below, with the value that each reads after
``fabric_rst_n``.

==========  =================  =====  ================  ======  ==============  ===================================
Offset      Register           Bits   Field             Access  After reset     Meaning
==========  =================  =====  ================  ======  ==============  ===================================
0x000       ``ID``             31:0   ``ID``            RO      0x4D46_5352     identification
0x004       ``LANE_EN``        5:0    ``EN``            RW      0               bit ``k`` enables lane ``k``
0x008       ``CFA``            1:0    ``PATTERN``       RW      0               CFA pattern (specification 2.2)
0x00C       ``STATUS``         0      ``APPLIED``       RO      0               every write carried by a
                                                                                completed transfer
0x00C       ``STATUS``         1      ``MERGE_READY``   RO      not reset       merge domain out of reset and
                                                                                an image applied since
                                                                                ``merge_rst_n`` (0 after it)
0x00C       ``STATUS``         13:8   ``BUSY``          RO      0               bit ``k`` is 1 while lane ``k``
                                                                                is not idle (snapshot). A
                                                                                snapshot taken up to the ninth
                                                                                ``merge_clk`` edge after
                                                                                ``merge_rst_n`` rises shows
                                                                                every lane busy
0x010       ``IRQ_STATUS``     5:0    ``DONE``          W1C     0 (snapshot)    bit ``k`` set with each count of
                                                                                ``DONE_COUNT_k``
0x010       ``IRQ_STATUS``     6      ``ERROR``         W1C     0 (snapshot)    set whenever an error flag is
                                                                                set
0x014       ``IRQ_ENABLE``     6:0    ``ENABLE``        RW      0               bit ``i`` lets ``IRQ_STATUS``
                                                                                bit ``i`` raise ``irq``
0x018       ``ERROR``          6:0    flags             W1C     0 (snapshot)    sticky error flags, table below
0x020+8k    ``DONE_COUNT_k``   31:0   ``COUNT``         RO      0 (snapshot)    beats with ``m_axis_tlast`` and
                                                                                ``m_axis_tdest = k`` transferred
0x024+8k    ``STALL_COUNT_k``  31:0   ``COUNT``         RO      0 (snapshot)    cycles with ``m_axis_tvalid``
                                                                                1, ``m_axis_tready`` 0 and
                                                                                ``m_axis_tdest = k``
==========  =================  =====  ================  ======  ==============  ===================================

The error flags are listed below. Each is set by its event, stays set, and
is cleared only by a write of 1 or by ``merge_rst_n``.

=====  ==================  ==================================================
Bit    Flag                Set when
=====  ==================  ==================================================
0      ``DEST``            a beat with ``s_axis_tdest`` above 5 is dropped
1      ``DISABLED``        a beat for one of lanes 0 to 5 that is not enabled
                           is dropped, so a beat with ``s_axis_tdest`` above
                           5 sets ``DEST`` instead
2      ``KIND``            a beat with ``s_axis_tuser`` 3 is dropped
3      ``ORDER``           a lane drops a misordered beat
4      ``HEADER``          a lane drops an illegal header
5      ``ZERO_WEIGHT``     the normalizer writes 0 for a channel with
                           ``W = 0``
6      ``FRAMING``         ``s_axis_tlast`` disagrees with the stream order
=====  ==================  ==================================================

The counters are 32 bits and wrap. The read-write registers live in the
fabric domain. Flags, counters and lane status live in the merge domain,
and the fabric domain holds a snapshot of them for reads, marked
"snapshot" above.

3.1 Transfers between the clocks
--------------------------------

A four-phase handshake runs back to back while both domains are out of
reset. Each transfer carries the whole register image and the
write-one-to-clear masks collected since the previous transfer into the
merge domain's shadow registers, applies the clears, and returns a snapshot
of every flag, counter and lane status. The shadow registers change
together in one merge cycle. A read of a snapshot register returns the
snapshot of the last completed transfer, so a cleared bit reads 1, and a
counter its older value, until the transfer that carried the clear or
followed the event has completed. A read of a snapshot register shows
merge-domain state at most 32 fabric cycles old.

A write to ``LANE_EN``, ``CFA``, ``IRQ_STATUS``, ``IRQ_ENABLE`` or
``ERROR`` clears ``STATUS.APPLIED``, whatever its data, until a transfer
that carries it has completed. A write to a read-only register or to an
unlisted address leaves ``STATUS.APPLIED`` as it is.

A lane takes ``LANE_EN`` from the shadow only while it is idle, and
``cfg_cfa`` with each header. A lane disabled during a unit therefore
finishes the unit and keeps accepting its beats, and the clock gate of a
disabled, idle lane closes. A header for lanes 0 to 5 waits at the head
of the input buffer until the merge domain has applied an image since the
last reset of either domain, and is then judged on that image (section 5).
A header with ``s_axis_tdest`` above 5 is dropped at once with
``ERROR.DEST``. The port takes one more beat behind a waiting header and
then holds ``s_axis_tready`` at 0 (section 1.2).

3.2 ERROR responses
-------------------

The listed word addresses are 0x000 to 0x018 and 0x020 to 0x04C. Bits 1:0
of ``ahb_haddr`` are ignored, so a byte address inside a listed word is
listed too. Every other word address (0x01C and 0x050 to 0xFFC) is
unmapped. The read-only words are ``ID`` (0x000), ``STATUS`` (0x00C) and
every ``DONE_COUNT_k`` and ``STALL_COUNT_k`` (0x020 to 0x04C). The
writable words are ``LANE_EN``, ``CFA``, ``IRQ_STATUS``, ``IRQ_ENABLE`` and
``ERROR``, the write-one-to-clear registers among them.

A transfer whose address phase is taken (``ahb_hsel``, ``ahb_hready`` and
``ahb_htrans[1]`` all 1) gets the two-cycle AHB-Lite ERROR response given
below in two cases: its address is unmapped, or ``ahb_hwrite`` is 1 and
its address is a read-only word. The decision is made in the address phase
from ``ahb_haddr[11:2]`` and ``ahb_hwrite`` alone. ``ahb_hsize``,
``ahb_hprot``, ``ahb_hburst`` and ``ahb_hmastlock`` do not change it. IDLE
and BUSY transfers, and cycles with ``ahb_hsel`` 0, get the OKAY zero-wait
response.

==========================  ==================  ==============  ==============
Data-phase cycle            ``ahb_hreadyout``   ``ahb_hresp``   ``ahb_hrdata``
==========================  ==================  ==============  ==============
First                       0                   1               0
Second                      1                   1               0
==========================  ==================  ==============  ==============

The outputs of a cycle belong to the transfer in its data phase, whatever
is presented in the address phase of that cycle. ``ahb_hrdata`` is 0 in
both cycles, for reads and writes alike. A write that gets the ERROR
response changes no register, does not clear ``STATUS.APPLIED`` and starts
no transfer between the clocks. A read of an unmapped address returns 0.
Reads of the read-only words, and reads and writes of the writable words,
have zero wait states and OKAY. Both outputs are driven straight from
flip-flops on ``fabric_clk``, so their port budget is that of the other
AHB-Lite outputs.

The ERROR response to a write to a read-only word is given from release
2.1. Release 2.0 ignores such a write and answers it OKAY with zero wait
states, and its unmapped addresses behave as above.

The interconnect must return ``ahb_hreadyout`` to ``ahb_hready`` while this
slave is in its data phase, as AHB-Lite requires. An address phase is then
never taken in the first ERROR cycle. In the second cycle ``ahb_hready`` is
1, and the master may present its next transfer or change it to IDLE.

4. Resets
=========

Each reset must last at least 64 ``merge_clk`` cycles and 24 ``fabric_clk``
cycles with both clocks running (Windsock-MFSR specification, sections 7
and 12). Each
is asserted asynchronously and released in its own domain through a
two-flip-flop synchronizer, so the logic behind it leaves reset at the
second rising edge of its clock after the pin rises. The ports behave as
listed below.

==================  ====================================  ====================================
Port group          During ``merge_rst_n``                During ``fabric_rst_n``
==================  ====================================  ====================================
``s_axis_*``        ``s_axis_tready`` 0, nothing          beats of units in progress accepted,
                    accepted                              headers held and then dropped
                                                          (section 5)
``m_axis_*``        ``m_axis_tvalid`` 0 from the first    units in progress continue
                    ``merge_clk`` edge
``ahb_*``           served, snapshot registers hold the   ``ahb_hreadyout`` 1, ``ahb_hresp`` 0
                    last snapshot                         from the first ``fabric_clk`` edge,
                                                          transfers ignored
``irq``             0 once the cleared flags reach it     0 from the first ``fabric_clk`` edge
Transfer in flight  abandoned, image sent again after     abandoned, image sent again after
                    the release                           the release
Merge domain        lanes, distributor, normalizer,       shadows kept until the new image
                    flags and counters cleared            is applied
Fabric domain       unchanged                             registers to their reset values
==================  ====================================  ====================================

``merge_rst_n`` is asserted at once, and ``s_axis_tready`` and the input
buffer clear at the first ``merge_clk`` edge after it. A beat that
transfers at that edge is discarded with the rest of the input buffer. A
beat offered on ``m_axis`` in the cycle of the assertion can still
transfer at that edge.

5. Requests that meet
=====================

Where two requests can meet on one address or resource, the outcome is
fixed as listed below, or the order is stated to be free.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Hardware sets a flag of ``ERROR`` or ``IRQ_STATUS`` in the merge
       cycle in which a clear of that flag arrives
     - The flag stays set, and the clear is used up.
   * - Several write-one-to-clear writes between two transfers
     - Their masks are combined, and the next transfer clears every bit
       written with 1.
   * - Several writes to one read-write register between two transfers
     - The next transfer carries the last value. The earlier values never
       reach the merge domain.
   * - A write while a transfer is in flight
     - A later transfer carries the write, and ``STATUS.APPLIED`` stays 0
       until that transfer has completed.
   * - A read of a read-write register in the data phase of a write to it
     - The read returns the new value.
   * - A transfer updates the shadow in the cycle in which a lane takes it
       (an idle lane takes ``LANE_EN``, or a header takes ``cfg_cfa``)
     - The lane takes the shadow as it stands in that cycle, before the
       update. The whole shadow changes in one merge cycle, so a lane
       never sees part of an image.
   * - Pixel records of two or more lanes ready at the normalizer
     - Served round-robin, starting with the lane after the last one
       served. A ready lane waits for at most five records of other lanes.
   * - A beat for a lane whose beat buffer is full
     - Held at the head of the input buffer. One more beat can transfer,
       and ``s_axis_tready`` is then 0 until the held beat moves on. Every
       later beat waits behind it.
   * - A beat for a lane that is not enabled
     - Dropped, ``ERROR.DISABLED`` set, and the input is not held.
   * - A beat for a lane whose ``LANE_EN`` bit was cleared during its unit
     - Accepted, because the lane stays enabled until it is idle.
   * - A beat with ``s_axis_tdest`` above 5, or with ``s_axis_tuser`` 3
     - Dropped, ``ERROR.DEST`` or ``ERROR.KIND`` set.
   * - A record or sample beat where the order has the other kind, or for
       a lane with no unit in progress
     - Dropped by the lane, ``ERROR.ORDER`` set. The lane goes on waiting
       for the beat that it expects.
   * - A header for a lane whose unit still expects input beats
     - Dropped by the lane, with ``ERROR.ORDER`` only, whatever the
       header's fields.
   * - A header for a lane that has taken every input beat of its unit
     - Held with the input until the lane has issued the unit's last
       window row, then starts the next unit.
   * - A header for a lane whose ``LANE_EN`` bit was cleared during its unit
     - Dropped, ``ERROR.DISABLED`` set, because headers are judged on the
       shadow enable.
   * - ``s_axis_tlast`` on the wrong beat or missing
     - ``ERROR.FRAMING`` set, and the beat is used as it is. Only beats
       that a lane takes are judged, and a dropped beat never sets
       ``ERROR.FRAMING``.
   * - A header for lanes 0 to 5 after either reset, before the merge
       domain has applied an image since that reset
     - Held at the head of the input buffer until the image is applied,
       and then judged on it. After ``merge_rst_n`` alone a header for an
       enabled lane is delivered. After ``fabric_rst_n`` alone the image
       holds the reset values (``LANE_EN`` 0), so the header is dropped
       with ``ERROR.DISABLED``. One more beat can transfer behind it, and
       ``s_axis_tready`` is then 0 until the header moves on.
   * - ``fabric_rst_n`` while units are in progress
     - The units finish with the settings that they started with, and
       their beats are accepted. A header still in the input buffer when
       the reset reaches the merge domain waits for the image, and is
       dropped as in the row above. A header that has left it for its
       lane's beat buffer (section 1.2) is delivered, and its unit is
       merged. The record and sample beats of a dropped header's unit are
       dropped with ``ERROR.DISABLED`` or ``ERROR.ORDER``. The sender
       sends such units again after the set-up of the Windsock-MFSR
       integration notes, section 6.2.
   * - ``merge_rst_n`` while units are in progress
     - The units are lost, and the downstream sees no ``m_axis_tlast`` for
       them. Beats in the input buffer and the beat buffers are lost.
   * - Both resets together, or one during the other
     - Each has its own effect. The image is sent after the later release,
       and headers wait until it is applied.
   * - An AHB address phase at the first or second rising edge of
       ``fabric_clk`` after ``fabric_rst_n`` rises
     - Ignored, because the fabric domain is still in reset. A write is
       lost.
   * - An AHB address phase at the first edge at which the fabric domain is
       out of reset (the third after ``fabric_rst_n`` rises)
     - Served. A read returns the value after reset of section 3, so
       ``STATUS.MERGE_READY`` shows the merge domain as it stands. A write
       is stored. With the merge domain out of reset, the first transfer
       takes the register image, with the reset values, at that same edge,
       so the second transfer carries the write and ``STATUS.APPLIED``
       stays 0 until it has completed.
   * - An address phase presented in the first cycle of an ERROR
       response
     - Not taken, because ``ahb_hready`` is 0. The master may hold it or
       change it to IDLE. A transfer that is still presented in the second
       cycle is taken there.
   * - An ERROR transfer (an unmapped access, or a write to a read-only
       word) directly after another ERROR transfer, in any combination
       and order
     - The second address phase is taken in the second cycle of the first
       ERROR response, and the next cycle starts its own two-cycle ERROR
       response. ``ahb_hresp`` stays 1 over both responses.
   * - A read-only write directly after a read-only write
     - Both get the ERROR response, back to back as above, and neither
       changes a register or ``STATUS.APPLIED``.
   * - A listed transfer that gets OKAY (a read of any listed word, or a
       write to a writable word) directly after an ERROR transfer
     - Taken in the second ERROR cycle, then served with zero wait states
       and OKAY in the cycle after it. A write to a writable register is
       stored as usual.
   * - An ERROR transfer directly after a listed transfer that gets OKAY
     - The listed transfer completes with OKAY in the cycle in which the
       ERROR transfer's address phase is taken, and the ERROR response
       follows. A write to the writable register is stored as usual, and
       clears ``STATUS.APPLIED`` as any such write does.
   * - A read of a read-only word directly after a write to the same word
     - The write gets the ERROR response and the read, taken in its second
       cycle, returns the register's value as if the write had not been
       made.
   * - An ERROR transfer in the first cycle in which the fabric domain is
       out of reset
     - Answered with ERROR like any other. The two edges before it are
       still in reset, and their address phases are ignored with OKAY.
   * - ``fabric_rst_n`` asserted in either cycle of an ERROR response,
       whether to an unmapped access or to a read-only write
     - The response ends at the next rising edge of ``fabric_clk``, and
       ``ahb_hreadyout`` stays 1 and ``ahb_hresp`` 0 until the reset has
       ended. Where the reset falls in the first cycle, the second cycle
       therefore shows OKAY. ``fabric_rst_n`` is the bus reset of the
       fabric, which resets the master too, so no master completes that
       transfer.
   * - An ERROR transfer while a register transfer between the clocks is
       in flight
     - ERROR response. The transfer in flight is not touched, and
       ``STATUS.APPLIED`` does not change, because the write changes
       nothing.
   * - An AHB access in the first cycle after ``merge_rst_n`` alone
     - Served. Snapshot registers return the snapshot taken before the
       reset until the first transfer after it has completed.
       ``STATUS.MERGE_READY`` is 0 until the image has been applied.
   * - A beat in the first cycles after ``merge_rst_n`` ends
     - Accepted only once ``s_axis_tready`` is 1. Headers are held until
       the image is applied. Record and sample beats are dropped with an
       error flag, because no lane has a unit in progress.
   * - A beat with ``m_axis_tlast`` transfers
     - ``DONE_COUNT_k`` counts it and ``IRQ_STATUS`` bit ``k`` is set in the
       same merge cycle.
   * - Two events set the same error flag in one cycle
     - The flag is set once. Flags do not count events.
