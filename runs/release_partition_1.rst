Release run of the partition
============================

The partition has nothing open, so its release layout (the clean build of
commit ad1956f, whose final DEF the working build repeats bit for bit) was
run with the release bars, ``signoff run signoff/mme_part.toml --release``
(6 threads, in the working tree, where the lock's reference copy is found)::

    PASS  lock         2 of 2 items passed
    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF PASS mme_part: 29 passed; not applicable: frozen, antenna,
          rebuilt, levels, faults

The top keeps one open item (its VDD drop, a ``tool:`` row), and a release
run allows none, so the top was not run with the release bars.
