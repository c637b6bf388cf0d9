Seventh sign-off run of the top
===============================

The top's sixth whole run (``top_signoff_6``, in ``runs/make_signoff_1.rst``)
failed only on ``record``, because ``runs/signoff.csv`` still held the fifth
run's figures (setup -7.0 ps, a shorter wire length). With the record
brought to the sixth run's figures (commit 35432d2), the whole run was
repeated on the same layout, the clean build of commit ad1956f (12 threads,
beside the partition's release run)::

    PASS  rtl          6 of 6 items passed
    PASS  slack        36 of 36 items passed
    PASS  gatesim      20 of 20 items passed
    PASS  clocks       16 of 16 items passed
    PASS  lvs          7 of 7 items passed
    OPEN  ir           1 of 2 items passed
          fail drop/VDD: 1.6207 % (at most 1.4), 11.3 mV at u_part6
          (497.497, 88.321) [open: tool: ...]
    PASS  drc          3 of 3 items passed
          note: the deck ran on 688 of the die's 3440 windows
          note: 1080765 markers lie in 13 rules that stock blocks break too,
                and are not judged
    PASS  levels       1 of 1 items passed
    PASS  goals        3 of 3 items passed
    PASS  record       20 of 20 items passed
    SIGNOFF OPEN mme_top (not signed off): 28 passed; open: ir; not
          applicable: lock, frozen, antenna, rebuilt, faults

The VDD item is the sign-off analysis placing each partition's current at
the centre of its M6 pins (``doc/power_grid.rst``), kept in
``signoff/pending`` with a ``tool:`` reason. The project's per-instance
check stands in for it and passes (``runs/make_signoff_1.rst``).

=====================  ====================  ====================
figure                 top_signoff_5         top_signoff_7
=====================  ====================  ====================
setup, SS              -7.0 ps               +17.6 ps
hold, FF               +1.9 ps               +3.7 ps
drop, VDD / VSS        1.62% / 1.17%         1.62% / 1.17%
power                  332.7 mW              333.25 mW
cells at synthesis     14,975                15,043
verdict                SIGNOFF OPEN          SIGNOFF OPEN
open                   setup, VDD drop       VDD drop (tool)
=====================  ====================  ====================
