ECO stages of the register-control repair
=========================================

The repair of ``CTRL.halt`` and of the AHB slave's abandon rule was added to
the ECO patch (``eco/rtl.patch``) on release 1.2's routed top, with the
halt and core-reset tests in the bench patch (``eco/tb.patch``). Two ECO
stages were run on a copy of a build of commit 5848e78 in
``/var/cache/mme-build2``, the second with the ECO stage of commit 7ce2356,
each judged by the sign-off command's frozen,
slack and clocks checks only. Both failed the clocks check. The third stage,
of commit 53cbaf7, is the one that release 1.4's sign-off runs judged
(``runs/make_signoff_5.rst``).

The new flop of the AHB slave (``u_ahb_regs.request_held``) is clocked by
``hclk``, which the ECO stage did not handle. It now hangs new ``hclk``
flops on the nearest ``hclk`` leaf and stitches them into chain 33::

    [INFO FLW-0142] u_ahb_regs.request_held$_SDFF_PP0_ clocked from clknet_leaf_2_hclk.
    [INFO FLW-0146] Chain 33: 1 new flops behind u_ahb_regs.ahb_hresp$_SDFFE_PP0P_, ...

=====  =====================================  =========  ========  ===================================
trial  leaf of a new ungated flop             router     frozen,   clocks
                                              setup,     slack
                                              hold
=====  =====================================  =========  ========  ===================================
1      nearest flop of its clock              +17.8 ps,  7 of 7,   FAIL: slew 65.9 ps at TT (limit
                                              +10.0 ps   36 of 36  60) at ``job_pulse`` and two more
                                                         (+21.8,   new flops, 80 um from their leaf
                                                         +9.1 ps)  driver
2      nearest flop or clock gate of its      +20.7 ps,  7 of 7,   FAIL: ``result_counted`` clocked
       clock                                  +10.0 ps   36 of 36  from a gate's leaf, 120 ps early at
                                                         (+22.2,   SS against the port registers'
                                                         +9.1 ps)  mean (limit 47.15 ps)
3      nearest flop of its clock; a flop      +20.8 ps,  7 of 7,   pass, 16 of 16: slew 33.8 ps at TT,
       beyond the start's median leaf span    +10.0 ps   36 of 36  ``result_counted`` 37.7 ps late at
       from the leaf's driver behind a                   (+21.8,   SS (limit 47.15 ps)
       buffer fed by that leaf                           +9.1 ps)
=====  =====================================  =========  ========  ===================================

The ECO's equivalence with the patched RTL was proved on trial 1 (``make
eco-equivalence``). The frozen exceptions of both trials are the same (27
logic cells, 36 flops, 5 clock cells) and are those in
``signoff/mme_top_eco.toml``.

The cause in the first two trials: the new counters and pulse registers lie near
x = 625 um, east of every ungated ``clk`` leaf of the start (the nearest leaf
drivers are 86 and 95 um away). Trial 2's gate leaf cures the slew of the
pulse registers beside the counters, but the result port's pulse register
must stay on a flop leaf. Stage 3
-------

The stage of commit 53cbaf7 measures, for each of the start's 25 ungated
flop leaves, the span from its driver to its farthest flop, and takes the
median (6.0 um) as a leaf's reach. A new flop takes the nearest flop leaf
as in trial 1; the new flops farther than the reach from that leaf's driver
hang, for each leaf, on one ``BUFx4f`` at their middle that the leaf
feeds, so that the long wire lies ahead of the buffer::

    [INFO FLW-0155] 25 flop leaves in the start, median span 6.0 um.
    [INFO FLW-0157] result_counted$_SDFF_PP0_ lies 91.6 um from the driver of clknet_leaf_25_clknet_clock_local_2.
    [INFO FLW-0157] u_core_regs.job_pulse$_DFF_P_ lies 96.1 um from the driver of clknet_leaf_25_clknet_clock_local_2.
    [INFO FLW-0157] u_core_regs.result_pulse$_SDFF_PP0_ lies 96.1 um from the driver of clknet_leaf_25_clknet_clock_local_2.
    [INFO FLW-0156] 3 new flops beyond the reach of clknet_leaf_25_clknet_clock_local_2 on clknet_leaf_25_clknet_clock_local_2.eco_buffer.
    [INFO FLW-0152] ECO routed: overflow 3.0 edges 3 violations 0 setup 20.7525634765625 hold 9.966583251953125 tns 0.0
    [INFO FLW-0143] ECO: 1408 cells added, 356 removed, 0 moved.

The ``hclk`` flop ``u_ahb_regs.request_held`` lies within the reach of
``clknet_leaf_2_hclk`` and gets no buffer. The frozen table names the new
buffer (``make eco-frozen``). The sign-off command's frozen, slack and
clocks checks on this stage (``/var/cache/so-trial3``, and frozen again in
``/var/cache/so-trial3f`` once release 1.2's final top was built), run
``eco_2_3``::

    PASS  frozen       7 of 7 items passed, 71 s
            note: placement: frozen.except allows 28 changes
            note: clock_tree: frozen.except allows 44 changes
    PASS  slack        36 of 36 items passed, 165 s
    PASS  clocks       16 of 16 items passed, 444 s
      port_skew/func/SS/clk: 0.037667 ns (at most 0.04715), result_counted$_SDFF_PP0_/CLK at 0.6281, mean 0.5904
      slew/func/TT: 33.838 ps (at most 60), u_fill.west_fill_data[74]$_DFF_P_/CLK; 0 of 7802 pins over

The buffer makes the result port register the latest of the 763 port
registers at SS, 9.5 ps inside the limit. ``make eco-equivalence`` on this
stage's final netlist: EQUIVALENT.

Not run on either trial: the other sign-off checks, the own checks and the
hand-off views. With the new tests, the bench's 12 runs, coverage and
mutants on the patched copy pass (``make ci-bench-mme_top_eco``: bench 16 of
16, coverage 3 of 3, mutants 2 of 2 with release 1.3's ``job_count[10]``
survivor).
