ECO trials of the register-control repair (not signed off)
==========================================================

The repair of ``CTRL.halt`` and of the AHB slave's abandon rule was added to
the ECO patch (``eco/rtl.patch``) on release 1.2's routed top, with the
halt and core-reset tests in the bench patch (``eco/tb.patch``). Two ECO
stages were run on a copy of a build of commit 5848e78 in
``/var/cache/mme-build2``, the second with the ECO stage of commit 7ce2356,
each judged by the sign-off command's frozen,
slack and clocks checks only. No release run was made, so the repair is
**not signed off** and release 1.3 stays the signed-off top.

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
=====  =====================================  =========  ========  ===================================

The ECO's equivalence with the patched RTL was proved on trial 1 (``make
eco-equivalence``). The frozen exceptions of both trials are the same (27
logic cells, 36 flops, 5 clock cells) and are those in
``signoff/mme_top_eco.toml``.

The cause in both trials: the new counters and pulse registers lie near
x = 625 um, east of every ungated ``clk`` leaf of the start (the nearest leaf
drivers are 86 and 95 um away). Trial 2's gate leaf cures the slew of the
pulse registers beside the counters, but the result port's pulse register
must stay on a flop leaf. The next stage gives the ungated new flops that
are far from any flop leaf a buffer of the local trees' kind near them, or
keeps the port register on its flop leaf; it was not run.

Not run on either trial: the other sign-off checks, the own checks and the
hand-off views. With the new tests, the bench's 12 runs, coverage and
mutants on the patched copy pass (``make ci-bench-mme_top_eco``: bench 16 of
16, coverage 3 of 3, mutants 2 of 2 with release 1.3's ``job_count[10]``
survivor).
