Release 1.0
===========

Release 1.0 of Chumphon-MME is tagged ``v1.0``. Its layouts are those that
``make signoff`` built from commit ad1956f into an empty build folder
(``runs/make_signoff_1.rst``). The RTL is that of commit b649d9c. Later
commits up to the tag change records and documents only.

Delivered
---------

- The RTL of the cluster and its testbench, the reference model and the
  window protocol's Murphi models.
- Constraints for the functional and shift modes of both levels.
- The flow of both levels from synthesis to GDS, the routed repair of the
  top included, with scan insertion, floorplan, grid, bumps and clock
  balancing between the levels, as scripts and settings.
- The sign-off configurations and limits of both levels, and the project's
  own checks.
- ``make handoff``, which writes the hand-off views of both levels: GDS
  (the top's with the partition merged), LEF abstracts with the M6 corridors
  open, Liberty and SPEF at SS, TT and FF, netlists, and stand-alone SDC of
  each mode and corner. The views are built, not committed
  (``doc/handoff.rst``).
- The specification, interface, integration notes, grid and bump plan,
  design review and run records.

What was run
------------

On the release layouts (``runs/make_signoff_1.rst``):

============================  ===============================================
run                           result
============================  ===============================================
partition, whole sign-off     SIGNOFF PASS (signoff_partition_5), and with
                              the release bars (release_partition_1)
top, whole sign-off           SIGNOFF OPEN, the VDD drop open as a ``tool:``
                              item (top_signoff_7)
flat timing, both modes       setup +7.5 ps (SS), hold +2.4 ps (FF)
drop per instance, 1.25 x     at most 1.46% VDD and 1.52% VSS, limit 3%
scan shift                    34 of 34 chains
four-state reset              pass on RTL and final netlists
gate enables                  no top input at a clock gate's enable
memory test, final netlists   64 of 64 banks
floorplan and clock balance   every target; levels within 13.4 ps
hand-off views                timed equal to sign-off within 0.1 ps
============================  ===============================================

The bench, coverage (99.1% lines, 98.9% branches) and mutants (30 of 30,
20 of 20) ran within the whole sign-off runs and in CI. The top was not run
with the release bars, which allow no open item.

Open
----

- The top is not signed off. The sign-off analysis reads 1.62% of VDD
  against 1.4% at the node where it takes each partition's current, 2.5 um
  of M6 from the nearest landing. With the current at the landings the top
  drops 2.1 to 2.2 mV there, and the per-instance check stands in for the
  item (``doc/power_grid.rst``).
- The SRAM has a typical timing view only, so paths into and out of the
  banks, power and drop are estimates (``doc/integration.rst``).
- The fill and job input registers are clocked in every idle cycle with
  their port ready, an estimated 0.55 to 0.8 mW that has not been measured
  (design review G5).
- A capture cycle (scan enable low, test mode high) is a mode of neither
  constraint set, and no sign-off timing covers it.
