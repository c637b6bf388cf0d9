Chumphon-MME hand-off views
===========================

Chip integration receives both levels of the cluster, the partition ``mme_part`` and the top
``mme_top`` with its eight partition instances, as layout, abstract, timing models, netlist,
parasitics and constraints. ``make handoff`` writes them to ``build/handoff/LEVEL`` from the final
layouts and the sign-off runs of both levels, and ``make check-handoff`` times them in clean
sessions as chip integration would.

Views
-----

Each level's folder holds the files below, where CORNER is ``SS``, ``TT`` or ``FF`` and MODE is
``func`` or ``shift``.

=========================  ===================================================================
file                       content and source
=========================  ===================================================================
``LEVEL.gds``              Layout. The partition's is its final GDS. The top's is its final GDS
                           with the partition's merged in, each cell defined once.
``LEVEL.lef``              Abstract. The partition's is the one that the top was laid out with,
                           with M6 left free in the encoder's corridors. The top's is written
                           from its final layout, with every layer that it uses blocked.
``LEVEL_CORNER.lib``       Timing model of one corner, written in a session with that corner
                           alone. The partition's are the models that the top was laid out and
                           signed off with. The top's are written with the partition's model of
                           the same corner loaded.
``LEVEL.v``                Final netlist, without fill, tap and decap cells.
``LEVEL_CORNER.spef``      Parasitics, as the level's sign-off run extracted them.
``LEVEL_MODE_CORNER.sdc``  Constraints of one mode, resolved at one corner.
=========================  ===================================================================

Since release 1.3 the top's views come from the ECO'd top: its final layout and netlist in
``build/mme_top_eco/final`` and its sign-off run of ``signoff/mme_top_eco.toml`` (``TOP_RUN =
mme_top_eco``, the default; *Chumphon-MME specification*, *Release 1.3*). The netlist therefore
holds ``COUNT``, and the top's models and SDC carry the ECO's timing. The partition's views are
those of release 1.2, whose layout the release does not change. ``TOP_RUN=mme_top`` writes release
1.2's top instead, from a sign-off run of that layout.

``manifest.sha256`` holds the sums of these files, and ``inputs.sha256`` those of the layouts,
netlists and sign-off reports that they come from.

``make handoff`` writes nothing when a level's final DEF or GDS differs from the one that its
sign-off run read, by the sums that the run records, or when that run's parasitics are older than
the layout. It also stops when the top's sign-off run read other partition views than those
delivered. It checks the inputs again once the views are written, so that a layout replaced
meanwhile is noticed.

Corners
-------

=======  ===================================  ===========================
corner   cell libraries (RVT, LVT, SLVT)      partition model in layout
=======  ===================================  ===========================
SS       ASAP7 NLDM SS                        ``mme_part_WC.lib``
TT       ASAP7 NLDM TT                        ``mme_part_TC.lib``
FF       ASAP7 NLDM FF                        ``mme_part_BC.lib``
=======  ===================================  ===========================

The kit's extraction rules have one corner, so the three parasitics files of a level are the same.

Constraints
-----------

Each SDC holds the project's constraints of its mode as the timer holds them once the final layout,
the corner's libraries and its parasitics are loaded. It sources nothing and names no file. Its
values are in ps and fF, as its first line (``set_units``) states. The func mode holds ``scan_en``
and ``test_mode`` low. The shift mode holds ``test_mode`` high and leaves ``scan_en`` free with its
clocks at 10 ns, so that it times the capture cycle as well as the shift. At the top its SDC
budgets ``scan_en`` against both ``clk`` and ``hclk``, and a capture cycle may pulse only one of
them (*Chumphon-MME integration notes*, *Scan and test*).

The port budgets count from the clock pin of one register (``-reference_pin``), the one whose clock
arrival lies nearest the mean arrival of all the registers on that clock. That register differs
from corner to corner, so each corner has an SDC of its own. ``make handoff`` compares each SDC
with the constraints that the level's sign-off run timed in that mode and corner, and its reference
pins with those that the run chose, and keeps it only where both agree.

Reading the views
-----------------

- The clock gate cells (``ICGx*``) must pass the rising clock edge whatever their enables. The
  kit's arc from ``CLK`` to ``GCLK`` carries a ``when`` condition, under which a gate whose enable
  or test enable is held high passes no edge in the open timer, and the registers behind it go
  untimed in shift mode. Sign-off and the check read copies of the sequential libraries without
  that condition.
- The parasitics divide the hierarchy with ``|``, because a few flat instance names at the top hold
  a slash (the reset synchronizers' bypass gates, such as ``u_reset_sync.u_bypass/_1_``). In the
  netlist these are escaped names. A reader that takes the divider from the file annotates every
  net.
- The SRAM ``fakeram_256x64`` in the partition has a typical timing view only, and the partition's
  SDC derates its arcs by 10% either way. Its GDS cell is empty, since the kit has no layout for it.
- The models of a level carry the same library name at every corner, so a session reads one corner.
- The top's models leave out path exceptions with ``-through`` or ``-to``, which can make them
  slightly pessimistic.

Check
-----

``make check-handoff`` times every level, mode and corner in a clean session of OpenSTA. The
session reads the kit's cell libraries of the corner (with the clock gate arc as above), the SRAM's
library, at the top the delivered partition models, and then the level's netlist, parasitics and
SDC. A result passes where the worst setup and the worst hold slack, the ports' own checks
included, equal the figures of the level's sign-off run within 0.1 ps, where every net that drives
a load has parasitics, and where the SDC reads without a warning. Sign-off times the same netlists,
parasitics and constraints in the same timer, so a correct hand-off meets its figures to the last
digit written. A session that cannot run, or ends before its results, fails.
