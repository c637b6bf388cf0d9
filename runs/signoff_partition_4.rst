Fourth sign-off run of the partition
====================================

Commit 69f6f41 changed the reset synchronizer's RTL, which the partition's
RTL list holds although the partition does not instantiate it, and added
``rtl/mme_test_pass.sv``. The partition was therefore synthesized and laid
out again. Its synthesized netlist (sum 6bca889e...) and final DEF (sum
57e0fcf3...) are those of the third run; the GDS (4c2c5db5...) differs only
in its header's date.

The whole run (``make LEVEL=mme_part signoff``, 8 threads, 31 minutes)
ended as the third did::

    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed
    PASS  gatesim      20 of 20 items passed
    PASS  drc          3 of 3 items passed
          note: the deck ran on 68 of the die's 340 windows
          note: 28811 markers lie in 12 rules that stock blocks break too,
                and are not judged
    PASS  ir           2 of 2 items passed
    PASS  rtl          7 of 7 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF PASS mme_part: 28 passed; not applicable: frozen, antenna,
          rebuilt, levels, goals, faults

The figures (setup +26.7 ps at SS, hold +2.3 ps at FF, 40.58 mW, 59,616
cells at synthesis) equal those in ``runs/signoff.csv``. This is the
partition run that the top's ``levels`` check reads for ``top_signoff_3``.
