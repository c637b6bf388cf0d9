Fourth layout of the top
========================

Two changes followed the top's second whole run:

- the reset synchronizers' test bypass as a gate of its own, kept whole by
  synthesis and left alone by layout (commit 69f6f41, called for by the
  crossing check);
- M7 straps on a 5-um pitch in place of 10 um (commit c2a1835).

The layout was first built in a separate work tree from these files (the
only difference being a comment line in ``flow/mme_top/pdn.tcl``) and judged
with ``signoff run signoff/mme_top.toml --only timing,crossings,ir``::

    FAIL  crossings    7 of 8 items passed
          fail pending/reset/rst_n: nothing fails under the pending row
          mme_top:crossings:reset/rst_n: remove the row
    FAIL  slack        35 of 38 items passed
          fail pending/hold/func/FF, pending/hold/shift/FF: nothing fails
          under the pending rows
          fail setup/func/SS: -0.006968 ns, fill_valid to
          u_fill.u_head_gate.u_icg/ENA; 1 of 18863 endpoints miss
    PASS  clocks       16 of 16 items passed
    FAIL  ir           2 of 3 items passed
          fail pending/drop/VSS: nothing fails under the pending row
          mme_top:ir:drop/VSS: remove the row
    (the rails' analysis logs: VDD 0.40%, VSS 0.44%, limit 1.4%)

That drop is not the design's: the work tree held no sign-off report of the
partition, so the analysis gave each partition no power (0.0 W in its
script). With the partition's report in place, the third whole run read
1.62% on VDD and 1.17% on VSS (``top_signoff_3``).

The reset crossing and the fill inputs' hold are closed; the head gate's
enable is left, 7.0 ps short. The routed
repair's own figures were -5.9 ps setup and +1.7 ps hold, against -11.4 and
+1.4 ps on the third layout. Giving the repair ``-all_gains`` changed
neither figure, so it was not kept.

The main build made the same layout from the committed files (the routed
repair's figures agree to the picosecond), and that layout went to the whole
run ``top_signoff_3``.
