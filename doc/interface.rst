Chumphon-MME interface
======================

The cluster is seen through four ports on the core clock ``clk`` (job in,
reference fill in, results out, and the scan and test pins) and one AHB-Lite
slave on the fabric clock ``hclk``. Every transfer on the core ports is a
valid/ready handshake: a beat moves in a cycle in which both ``valid`` and
``ready`` are high at the rising edge of ``clk``. The two clocks are
asynchronous.

Top-level ports
---------------

=================  =====  =====  ===========================================
port               dir    width  function
=================  =====  =====  ===========================================
``clk``            in     1      core clock, 943 ps
``rst_n``          in     1      core reset, active low, asynchronous assert
``hclk``           in     1      fabric clock, 2.5 ns
``hresetn``        in     1      fabric reset, active low, asynchronous
                                 assert, released on ``hclk``
``job_valid``      in     1      job beat valid
``job_last``       in     1      last beat of a job packet
``job_data``       in     128    job beat
``job_ready``      out    1      job beat taken
``fill_valid``     in     1      fill beat valid
``fill_last``      in     1      last beat of a window update
``fill_part``      in     3      target partition
``fill_list``      in     1      reference list (0 or 1)
``fill_col``       in     3      column pair, 16 pixels (x mod 128) / 16
``fill_row``       in     5      row pair, 2 rows (y mod 64) / 2
``fill_data``      in     256    16x2 pixels
``fill_ready``     out    1      fill beat taken
``res_valid``      out    1      result beat valid
``res_last``       out    1      last beat of a result packet
``res_data``       out    64     result beat
``res_ready``      in     1      result beat taken
``ahb_*``          AHB    32     AHB-Lite slave, see Registers
``scan_en``        in     1      scan shift enable
``test_mode``      in     1      test mode: reset synchronizers bypassed
``scan_in``        in     34     scan chain inputs
``scan_out``       out    34     scan chain outputs
=================  =====  =====  ===========================================

The AHB-Lite port has ``ahb_hsel``, ``ahb_haddr`` (32), ``ahb_htrans`` (2),
``ahb_hwrite``, ``ahb_hsize`` (3), ``ahb_hburst`` (3), ``ahb_hprot`` (4),
``ahb_hwdata`` (32) and ``ahb_hready`` as inputs, and ``ahb_hreadyout``,
``ahb_hresp`` and ``ahb_hrdata`` (32) as outputs. ``ahb_hburst`` and
``ahb_hprot`` are not used.

Scan chain 8q + k (q from 0 to 3, k from 0 to 7) passes chain k of
``u_part``\ q, then chain k of ``u_part``\ q+4 across the spine, then about 160
of the top's ``clk`` registers, for at most 4,927 flops (chain 26, which
also holds the 34 counter and pulse flops of ``COUNT``). Chain 32 holds the
other 2,500 ``clk`` registers of the top and chain 33 its 53 ``hclk``
registers. The partition chains are 2,360 to 2,365 flops long. Chains that
pass an odd number of inverting scan flops leave inverted. In the RTL
``scan_out`` is driven low, and the chains are stitched after synthesis.

Job packet
----------

A job asks for the merge/skip decision of one 16x16 merge region. Its packet
is 30 beats of 128 bits, with ``job_last`` on beat 29. Beat 0 is the header,
beats 1 to 16 are the source pixel rows 0 to 15, beats 17 to 25 the nine
spatial neighbor records and beats 26 to 29 the four collocated records.
Bits that the tables leave out are zero.

Header (beat 0):

========  ====================  ==============================================
bits      field                 meaning
========  ====================  ==============================================
2:0       ``part``              partition that evaluates the region
11:3      ``region_x``          region column, x0 = 16 * region_x
20:12     ``region_y``          region row, y0 = 16 * region_y
21        ``slice_b``           0 P slice, 1 B slice
22        ``tmvp``              temporal candidate enabled
23        ``low_delay``         every reference precedes the picture
                                (NoBackwardPredFlag)
24        ``col_from_l0``       collocated_from_l0_flag
26:25     ``num_ref_l0``        active references of list 0, minus 1
28:27     ``num_ref_l1``        active references of list 1, minus 1
30:29     ``cache_ref_l0``      reference index held in the list 0 cache
32:31     ``cache_ref_l1``      reference index held in the list 1 cache
48:33     ``lambda``            rate weight, unsigned
80:49     ``poc_delta_l0``      four signed 8-bit entries, entry i at
                                bits 49+8i, POC(current) - POC(RefPicList0[i])
112:81    ``poc_delta_l1``      the same for list 1
========  ====================  ==============================================

In a P slice the list 1 fields are ignored. A POC delta is never zero.

Source row r (beat 1 + r) holds pixel (x0 + i, y0 + r) at bits 8i+7:8i.

A motion record (beats 17 to 29) has this layout. The fields of a list whose
prediction flag is 0 are ignored and treated as zero.

========  ====================  ==============================================
bits      field                 meaning
========  ====================  ==============================================
0         ``avail``             available and inter coded
16:1      ``mv_l0_x``           list 0 vector, quarter pixels, signed
32:17     ``mv_l0_y``
48:33     ``mv_l1_x``           list 1 vector
64:49     ``mv_l1_y``
66:65     ``ref_l0``            list 0 reference index
68:67     ``ref_l1``            list 1 reference index
69        ``pred_l0``           list 0 used
70        ``pred_l1``           list 1 used
78:71     ``col_delta_l0``      POC(collocated picture) - POC(reference of its
                                list 0 motion), ignored in spatial records
86:79     ``col_delta_l1``      the same for its list 1 motion, ignored in
                                spatial records
========  ====================  ==============================================

Bits 70:1 are the packed ``motion_t`` of the RTL package. A record with
``avail`` set uses at least one list, and list 1 only in a B slice. A spatial
record's reference indices are below the active count of their list. The
other fields of a record with ``avail`` clear are ignored. Fields that a rule
here says are ignored may hold any value. The source clears ``avail`` of a
neighbor that is outside the picture, not yet coded, intra coded or in
another slice or tile.

Spatial records, in beat order. The positions are luma samples relative to
the region origin (x0, y0), and CU 1 to 4 are the 8x8 CUs at offsets (0,0),
(8,0), (0,8) and (8,8):

=====  ==============  ====================================
beat   position        used as
=====  ==============  ====================================
17     (-1, 15)        A1 of the 16x16 CU, A1 of CU 3
18     (15, -1)        B1 of the 16x16 CU, B1 of CU 2
19     (16, -1)        B0 of the 16x16 CU, B0 of CU 2
20     (-1, 16)        A0 of the 16x16 CU, A0 of CU 3
21     (-1, -1)        B2 of the 16x16 CU, B2 of CU 1
22     (-1, 7)         A1 of CU 1, B2 of CU 3
23     (7, -1)         B1 of CU 1, B2 of CU 2
24     (8, -1)         B0 of CU 1
25     (-1, 8)         A0 of CU 1
=====  ==============  ====================================

Collocated records are the compressed 16x16 motion of the collocated picture:
beat 26 at the region itself (C), 27 at (x0 + 16, y0) (R), 28 at
(x0, y0 + 16) (B) and 29 at (x0 + 16, y0 + 16) (BR). The source clears
``avail`` of R, B and BR where the standard's bottom-right rule excludes them
(outside the picture or below the current CTB row), and of any intra block.
Records that the CUs of a region do not use (R in a region whose right
neighbor is outside the picture, for example) are still sent.

Reference fill
--------------

The reference cache of each partition holds, for each list, a 128x64 pixel
ring of the reference picture that the header's ``cache_ref`` names. A fill
beat writes 16x2 pixels of one list: the 16 pixels from x = 16 * ``fill_col``
(mod 128) of rows y = 2 * ``fill_row`` and 2 * ``fill_row`` + 1 (mod 64).
Row 2 * ``fill_row`` is in bits 127:0 and the odd row in bits 255:128, with
pixel i of a row at bits 8i+7:8i of its half.

A window update is a run of beats for one partition, ending with
``fill_last``. The beats of one update are contiguous on the port, with no
other update's beat between them. The source may pause between the beats of a
job packet or an update. Every job consumes exactly one update, and the
updates arrive in the order of the jobs across all partitions: the n-th update
on the fill port belongs to the n-th job on the job port. After its update the
cache must hold the job's window, 112x64 pixels from (x0 - 48, y0 - 24) to
(x0 + 63, y0 + 39), for every list that the job evaluates. An update is one of:

- a strip, when the partition's previous job was the region to the left
  (same ``region_y``, ``region_x`` one less): column pair
  (``region_x`` + 3) mod 8 of all 32 row pairs, 32 beats a list;
- a whole window: the seven column pairs from (``region_x`` - 3) mod 8, all
  row pairs, 224 beats a list, 448 for both;
- a single beat that rewrites pixels that the window already holds, when the
  previous job had the same window.

A whole window is needed for a partition's first job, after a core reset and
after a memory test. Pixels outside the picture are those of the nearest
picture sample, as the source pads them. A P slice's update may leave out
list 1.

Window rules at the top
~~~~~~~~~~~~~~~~~~~~~~~

The top counts each partition's pending updates. The count rises when an
update's first beat leaves the fill input stage, and falls when the partition
starts a job. A partition holds at most one pending update, so the first beat
of a second update waits in the input stage, and ``fill_ready`` is low.

While a job runs, a beat whose column pair lies in that job's window waits in
the input stage until the job's last cache read. The top holds the window of
each job it has dispatched until the partition starts it. A beat in the one
column pair outside the running window goes straight on.

A whole-window update therefore needs 448 cycles of the shared fill port and
may wait for the running job's reads on its partition. The source staggers
the partitions' picture-row starts, so that whole-window updates do not
queue together (see the rate notes below).

A fill beat takes 5 cycles from the top's input register to the SRAM write:
input register, spine register, partition input register, write register,
write. A beat waiting in the input stage has not yet entered that path. A
fill write and a row read of the same list in one cycle are ordered write
first, read one cycle later.

Results
-------

Each job returns one packet of 11 beats of 64 bits, with ``res_last`` on beat
10. Packets leave in job order, whatever partitions the jobs ran on. Beat 0
carries ``region_x`` in bits 8:0, ``region_y`` in 17:9 and ``part`` in 20:18.
Beats 1 to 10 give the best candidate of the 16x16 CU and of CU 1 to 4, two
beats each:

=======  ========  =========================================================
beat     bits      field
=======  ========  =========================================================
first    23:0      cost of the best candidate, all ones if none was evaluated
first    26:24     merge index of the best candidate
first    27        ``pred_l0``
first    28        ``pred_l1``
first    30:29     ``ref_l0``
first    32:31     ``ref_l1``
second   15:0      ``mv_l0_x``
second   31:16     ``mv_l0_y``
second   47:32     ``mv_l1_x``
second   63:48     ``mv_l1_y``
=======  ========  =========================================================

Bits that beat 0 and the table leave out are zero, as are the fields of an
unused list. When no candidate of a CU was evaluated, the packet gives merge
index 0, its motion and cost all ones.

Registers
---------

The AHB-Lite slave decodes ``ahb_haddr[7:2]`` and ignores the other bits.
Only 32-bit transfers are supported. A transfer of another size completes
with an ERROR response and has no effect. Unmapped addresses read as zero and
ignore writes, and bits that the table below does not name read as zero. A
write to a read-only register is answered OKAY and has no effect, and
``BIST`` reads as zero.

=======  ================  ====  ======  =====================================
offset   name              type  domain  fields
=======  ================  ====  ======  =====================================
0x00     ``ID``            RO    hclk    0x4D4D4501
0x04     ``CTRL``          RW    clk     bit 0 ``halt``: the job port
                                         takes no first beat of a job
                                         packet, and the packets already
                                         begun are taken and dispatched
0x08     ``STATUS``        RO    clk     bit 0 ``idle``, bit 1 ``bist_busy``,
                                         bit 2 ``bist_done``, bit 3
                                         ``bist_refused``, bits 15:8
                                         partition busy, bits 23:16 pending
                                         update of each partition
0x0C     ``BIST``          WO    clk     write bit 0 as 1 to start the memory
                                         test
0x10     ``BIST_FAIL0``    RO    clk     fail of banks 0 to 31, bank b of
                                         partition p at bit 8p + b
0x14     ``BIST_FAIL1``    RO    clk     banks 32 to 63
0x18     ``RESET_STATUS``  RO    hclk    bit 0: the core domain is in reset
0x1C     ``COUNT``         RW    clk     bits 15:0 ``jobs``, bits 31:16
                                         ``results``; write bit 0 as 1 to
                                         clear both
=======  ================  ====  ======  =====================================

``idle`` is 1 when no job packet is in the dispatcher, the order FIFO and the
collector are empty, no fill beat is in the spine, no partition has a pending
update and no memory test runs. A ``STATUS`` read returns the fields as they
stood in one ``clk`` cycle between its address phase and its response.
``idle`` is 0 from the cycle after a job or fill beat is taken, and returns to
1 in the cycle after the last result beat of the last job in the cluster is
taken, unless an update waits for its job or the memory test runs. A
partition is busy from its job start until its result has left it.

A register of the ``clk`` domain is read and written through a four-phase
request/acknowledge handshake, so the AHB transfer has wait states
(``ahb_hreadyout`` low) until the core side answers. The request carries the
address, the direction and the write data, and the acknowledge the read data
and a refusal flag. A new request is raised only after request and
acknowledge are both seen low. The response is ERROR when the ``hclk`` side
sees the core domain in reset before it raises the request, when the core
domain is in reset while the request is raised, or when the core refuses the
command. A write answered with ERROR has no effect. The ``hclk`` side sees the
core reset through a two-flop synchronizer, so a short core reset that ends
before the request rises can go unseen, and the command is then done and
answered OKAY.

Memory test
~~~~~~~~~~~

Writing 1 to ``BIST`` bit 0 starts a March C- test of all 64 banks, run in
parallel by the eight partitions' engines. The core accepts the start only
when the cluster is ``idle``. It first holds ``job_ready`` and ``fill_ready``
low for a cycle, then looks at ``idle``. If the cluster is busy the write gets
an ERROR response, sets ``bist_refused`` and leaves ``bist_done`` and the fail
bits unchanged. Once accepted, ``bist_busy`` is 1 and ``job_ready`` and
``fill_ready`` stay low until all engines report done. ``bist_done`` then
rises, the fail bits are in ``BIST_FAIL0`` and ``BIST_FAIL1``, and ports are
released. ``bist_done``, ``bist_refused`` and the fail bits stay until the
next accepted start or core reset. The test overwrites the caches, so every
partition's next update must be a whole window.

Job and result counts
~~~~~~~~~~~~~~~~~~~~~

``COUNT.jobs`` counts the job packets taken at the job port, by the beat
with ``job_last`` taken with ``job_ready``. ``COUNT.results`` counts the
result packets sent, by the beat with ``res_last`` taken with ``res_ready``.
Each field counts modulo 65,536 and wraps to zero, so the number of jobs in
the cluster is ``jobs`` minus ``results`` modulo 65,536. A read returns both
fields as they stood in one ``clk`` cycle.

A write with bit 0 set clears both fields when ``STATUS.idle`` is 1 and no
counted beat is still on its way to the counters. Otherwise the write gets an
ERROR response and has no effect, so that the difference stays the number of
jobs in the cluster. A write with bit 0 clear has no effect. The memory test
takes no job and sends no result, so it leaves both fields.

A register command reaches the core through a synchronizer, so a read or
clear and a counted beat near it can fall in either order as seen from the
ports. A read includes every packet whose counted beat was taken before the
transfer's address phase, and none whose counted beat was taken after the
transfer's response.

``COUNT`` was added in release 1.3, as an ECO of the top's released layout.

Resets
------

No port accepts a transfer while the logic behind it is in reset.

A core reset (``rst_n`` low) clears the dispatcher, the order FIFO, the fill
spine and its pending counts, the collector, the memory test sequencer,
``CTRL``, ``STATUS`` and ``COUNT``, and every partition. Jobs in flight and
partial packets are dropped and their results never appear. ``rst_n`` passes
a two-flop synchronizer, so the logic is reset from the third rising edge of
``clk`` with ``rst_n`` low, and ``rst_n`` must stay low for at least three
edges. ``job_ready``, ``fill_ready`` and ``res_valid`` are low at that third
edge and stay low until some cycles after ``rst_n`` rises. A transfer taken
at one of the first two edges is dropped like any other in flight. The caches
keep their contents, but a whole window is needed for each partition's next
job. AHB accesses to the core registers get an ERROR response while the
``hclk`` side sees the core in reset, and an access whose request is raised
when the reset comes is answered with ERROR, at the latest once the core has
left reset.

A fabric reset (``hresetn`` low) clears the AHB slave and the ``hclk`` side
of the register handshake. The core keeps running, and ``CTRL`` keeps its
value, as ``COUNT`` does. A transfer in progress is abandoned. If its request
had reached the core, the command is done once and the core's acknowledge is
withdrawn when it sees the request fall. After the reset, a new access to a
core register waits until the acknowledge is low, so a command is never
repeated or invented. ``ahb_hreadyout`` is high from the first ``hclk`` edge
of a reset, and the first access after the reset is served normally.

Either reset alone leaves the other domain's registers unchanged.

Partition ports
---------------

=================  =====  =====  ===========================================
port               dir    width  function
=================  =====  =====  ===========================================
``clk``            in     1      core clock
``rst_n``          in     1      synchronous reset, active low
``job_valid``      in     1      job beat valid
``job_last``       in     1      last beat of a packet
``job_data``       in     128    job beat
``job_ready``      out    1      a whole packet can be taken
``fill_valid``     in     1      fill beat; never refused
``fill_last``      in     1      last beat of an update
``fill_list``      in     1      list
``fill_col``       in     3      column pair
``fill_row``       in     5      row pair
``fill_data``      in     256    pixels
``fill_start``     out    1      pulse at a job's start
``fill_free``      out    1      pulse once the job has no cache read left
``res_valid``      out    1      result beat valid
``res_last``       out    1      last beat of a packet
``res_data``       out    64     result beat
``res_ready``      in     1      result beat taken
``bist_start``     in     1      pulse: run the memory test
``bist_done``      out    1      level: the test has ended
``bist_fail``      out    8      one bit a bank
``scan_en``        in     1      scan shift enable
``test_mode``      in     1      test mode
``scan_in``        in     8      scan chain inputs
``scan_out``       out    8      scan chain outputs
=================  =====  =====  ===========================================

Every port but ``clk``, ``scan_en`` and ``test_mode`` is registered next to
its pin. A job packet's beats arrive back to back. ``job_ready`` falls within
three cycles of a packet's first beat if the partition can take no further
packet. The top starts a packet only with ``job_ready`` seen high after the
previous packet's last beat to that partition.

``fill_start`` pulses when a job starts, which needs its packet received and
its update's ``fill_last`` beat written. ``fill_free`` pulses exactly once for
every job, after its ``fill_start``, once the job has no cache read left. A
job that reads nothing (every candidate skipped) still gives its pulse, one
or more cycles after ``fill_start``. ``bist_start`` is a one-cycle pulse.
``bist_done`` falls at ``bist_start`` and rises when the test ends.

Where requests meet
-------------------

======================================  ======================================
requests                                outcome
======================================  ======================================
fill write and row read, same list,     write first, read one cycle later
same cycle
fill beat in the running job's window   waits in the top's input stage for
                                        ``fill_free``
second pending update of a partition    first beat waits for ``fill_start``
update of a partition that is idle      written at once
job packet for a partition without      waits in the dispatcher, and blocks
``job_ready``                           later packets
result of a later job ready first       waits in its partition until earlier
                                        results have left
``res_ready`` low                       the collector and then partitions
                                        stall; ``fill_free`` is unaffected
memory test start with work in flight   refused, ERROR response
job or fill beat during the memory      not accepted
test
register access to the core in reset    ERROR response, no effect, or done and
                                        OKAY when the reset ends before the
                                        request rises
AHB access during ``hresetn``           none is taken
core reset during a register access     ERROR response and no effect, or done
                                        and OKAY
fabric reset during a register access   command done at most once
``COUNT`` read and a counted beat       free; the read counts every beat
near it                                 taken before the address phase and
                                        none taken after the response
``COUNT`` clear with a job in flight,   ERROR response, counts kept
the memory test running or a counted
beat on its way
updates in another order than jobs      not allowed; the source must not
                                        send it (it can deadlock both ports)
jobs and updates, relative timing       free, within the rules above
======================================  ======================================
