Supply pins at the landings
===========================

Release 1.0 left the top's VDD drop open at 1.62% against 1.4%
(top_signoff_7). The partition's abstract declared each whole M6 strap as a
supply pin, and the top's analysis took the partition's current at the
centre of each strap, 2.5 um of partition M6 from the nearest VDD landing.
The partition's own analysis, fed at the landings, counted that M6 again.

The partition now draws its supply pins in its own database, one M6
rectangle of 0.544 x 0.288 um at each landing of the top's M7
(``flow/mme_part/supply_pins.tcl``, from ``flow/landings.tcl``). The strap
metal is unchanged: the grid still carries its straps to the block's edges
(1.08 to 193.91 um) before the whole-strap pin shapes are replaced. The
floorplan log reads::

    [INFO FLW-0091] VSS: 819 pins on 21 M6 straps, one at each M7 landing.
    [INFO FLW-0091] VDD: 798 pins on 21 M6 straps, one at each M7 landing.

The partition's special nets in its final DEF were compared with those of
the release layout and are identical. The partition's sign-off
configuration no longer lists feed points, since the analysis is fed at the
pins.

Trial runs
----------

Both levels were laid out again with the pins (working tree of commit
4db72cb) and judged with ``--only power,ir`` before any whole run:

- ``part_ir``: the partition fed at its pins::

      PASS  ir           2 of 2 items passed
            note: static, with ideal supplies: VDD over its 798 pin shapes on M6;
                  VSS over its 819 pin shapes on M6

  VDD 0.85% (5.95 mV), the same as when it was fed at listed points.

- ``top2``: the top, with each partition at the 40.593 mW of ``part_ir``
  given as ``macro_mw`` in a temporary copy of its configuration, since an
  ``--only`` run of the partition carries no power into the top. A first
  top run without that copy gave the partitions no power and is not used.

  ====  ===================  ===================
  rail  before (top_sign-    after (top2)
        off_7)
  ====  ===================  ===================
  VDD   11.3 mV, 1.62%       3.75 mV, 0.54%
  VSS   8.22 mV, 1.17%       4.27 mV, 0.61%
  ====  ===================  ===================

  The worst node of both rails is now a clock buffer of the spine
  (``clkbuf_leaf_1__08431_``). The analysis's own current file shows all
  798 VDD and 819 VSS landings of every instance carrying current, 57.99
  mA in all at each, and no V6 current into a partition elsewhere.

The project's solver reproduced both worst nodes with the abstract
unchanged (``make ir-calibrate``: 3.75 and 4.27 mV, +0.1% and -0.0%). With
a pin for each landing, which gives every landing an equal share, it read
2.10 to 2.25 mV (VDD) and 2.50 to 2.59 mV (VSS) at the partitions' landings
and 1.44 to 1.46% (VDD) and 1.52 to 1.53% (VSS) per instance at 1.25 times
the peak (``make check-ir``).

Checks seen to fail
-------------------

The top's floorplan check on a grid drawn with the M7 offset moved from 2.5
to 3.5 um (the floorplan's grid step run again in a scratch session, its
DEF written despite the grid's own error)::

    FAIL 12936 partition supply pins, 12936 without a V6 via from M7: u_part0 VDD at
         (5.000, 413.964); u_part0 VDD at (10.000, 413.964); ...
    check_floorplan_top: mme_top misses 1 targets

The landing reader on the release 1.0 abstract, whose pins are whole
straps::

    ir_landings: FAIL VDD u_part0: 38 M7 stripes cross the pin rectangle at
                 (97.497, 163.964), so it is no single landing

Hold at the fill inputs
-----------------------

The top laid out with the pins and the new scan enable budgets met setup at
sign-off but missed hold at FF on 13 fill inputs into ``u_fill.skid``
(``top_fig``, ``--only`` timing)::

    fail hold/func/FF: -0.002251 ns (at least 0), fill_data[253] to
         u_fill.skid[253]$_DFF_P_/D; 13 of 18854 endpoints miss

The routed repair had met these paths by 5.3 ps on its own extraction, with
a 5-ps margin. Sign-off reads the skid and head registers' late clock at FF
8 to 9 ps later than the repair's extraction does (502.7 against 494.7 ps
at ``u_fill.head[203]``), and the input delay counts from the early arrival
of a reference register on another branch with no reconvergence credit.
The fill inputs' setup and hold windows then leave 7.7 ps between them at
sign-off, less than one hold buffer (12 ps at FF, some 30 ps at SS).

==========================================  ============  ===========
routed repair on the top                    setup (SS)    hold (FF)
==========================================  ============  ===========
hold margin 5 ps (``top_fig``)              +10.0         -2.3
hold margin 12 ps (``top_m12``)             -11.1         -4.3
min input delay -8 ps on the data inputs    -22.9 (own)   +8.1 (own)
margin 5, cells moved to slower Vt          +7.2          -0.7
(``top_ph``)
margin 5, slower Vt, then 13 buffers        +2.9          +0.5
(``top_ph2``)
==========================================  ============  ===========

A margin on all paths or an earlier minimum input delay had the repair pad
the fill inputs with whole buffers, which their setup could not pay for
(the third row is the repair's own reading, not run at sign-off). The
routed stage now ends with ``tools/port_hold.tcl``: cells on input paths
that meet hold by less than 11 ps in the repair's reading move one step to
a slower threshold voltage (SLVT to LVT, LVT to RVT) while their setup
slack stays above 3 ps, a few ps at a time and with no change of wires
(204 cells in four rounds). Inputs with no cell left to move and at least
45 ps of setup slack then get one BUFx2 before their register, placed and
routed at once (13 buffers). ``top_ph2`` passes both (``--only
slack,routing``), with the thinnest margins of the cluster.
