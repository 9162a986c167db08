=======================================================
R23 The flow's timer against sign-off's, and slow wires
=======================================================

The five layouts of the release run R22 (commit 0d63b56, the layouts that main builds now) were timed again,
with no new layout, to find where the flow's endpoint tables and sign-off's slack part: +46.1 ps against
+70.2 ps at ECO 1's worst endpoint (DR-23), and the 3.2 ps that sign-off's worst slack of ``zrop_1100_eco2``
lost where the recovery allows 0.5 ps (pending row ``eco2_guard_timer``).

``make timer-correlation`` (``scripts/timer_correlation.mk``) times each level's final layout with the set-up
of the flow's final report and of the recovery (the Liberty of SS and FF in one session, the functional SDC,
propagated clocks) three ways. The flow's timer runs on sign-off's own extraction (``parasitics/SS.spef`` of
the level's sign-off run), so that only the timers differ, and on the flow's own extraction (the router's,
which the final report, the stage tables and the recovery read). OpenROAD's timer runs with the same set-up
on sign-off's extraction. Each is set against sign-off's slack of the same layout, from the timing facts of
its run, on sign-off's 200 worst setup endpoints at SS and 200 worst hold endpoints at FF, functional mode.
The largest differences are then reported by both timers on sign-off's path, both edges, and split into
launch clock, cell delay, wire delay, capture clock, uncertainty, CRPR and the library check
(``scripts/timer_correlation.py``). Sign-off's own folders of R22 were only read.

Setup at SS
-----------

Timer less sign-off over the 200 worst endpoints, in ps. A negative figure means the flow's timer is
pessimistic. The last columns are the flow's timer with the fix below, on sign-off's extraction.

==================  ========  ====================  =====================  ====================
Level               Sign-off  Flow, sign-off's RC   Flow, own RC           Fix, sign-off's RC
                    WNS       WNS, mean, largest    WNS, mean, largest     WNS, mean, largest
==================  ========  ====================  =====================  ====================
``zrop``            +104.73   +104.59, -1.33, -7.1  +97.31, -12.86, -22.3  +104.65, -0.06, -1.1
``zrop_eco1``       +70.71    +70.70, -1.15, -7.1   +46.15, -13.28, -25.3  +70.70, -0.02, -0.6
``zrop_1100``       +63.44    +62.66, -1.34, -2.9   +57.85, -5.07, -18.6   +63.36, -1.03, -1.3
``zrop_eco2``       +71.68    +71.67, -1.12, -7.6   +47.06, -10.08, -25.4  +71.67, -0.41, -2.2
``zrop_1100_eco2``  +60.20    +60.06, -0.48, -5.7   +57.86, -7.36, -18.6   +60.23, +0.10, +0.6
==================  ========  ====================  =====================  ====================

On sign-off's extraction the flow's timer is lower than sign-off at 130 to 199 of the 200 endpoints, on its
own extraction at 195 to 199. OpenROAD's timer with the flow's set-up gives sign-off's slack at every
register endpoint among the 200 to 0.01 ps on all five levels, and differs only at ports, by one offset a
level (-1.07, -0.06, -1.23, -1.93 and +0.41 ps in the order of the table). Slack at the macro pins and from
the macro outputs (``u_hiz/hiz3/u_ram/ce_in``, the ``stage_evict`` write data) rests on the typical-only SRAM
models in both timers and is an estimate.

Hold at FF
----------

==================  ========  ===================  ==================  =======================
Level               Sign-off  Flow, sign-off's RC  Flow, own RC        Sign-off's RC:
                    WNS       WNS, mean, largest   WNS, mean, largest  registers; ports
==================  ========  ===================  ==================  =======================
``zrop``            +4.39     +6.02, +1.05, +2.2   +7.21, +2.35, +5.3  -0.03 to +0.62; +2.13
``zrop_eco1``       +4.85     +6.02, +0.69, +1.6   +7.16, +1.99, +4.7  -0.03 to +0.62; +1.61
``zrop_1100``       +4.83     +4.86, +0.57, +1.4   +6.38, +2.15, +4.5  -0.03 to +0.12; +1.38
``zrop_eco2``       +7.17     +7.15, +0.08, +2.5   +8.29, +1.10, +4.6  -0.05 to +0.62; +2.53
``zrop_1100_eco2``  +6.33     +6.35, +0.03, +0.1   +6.15, +1.35, +4.4  -0.05 to +0.12; no port
==================  ========  ===================  ==================  =======================

The flow's timer reads one file for both corners, which at FF gives sign-off's hold at register endpoints
within 0.62 ps. Port paths are optimistic in the flow by 1.4 to 2.5 ps (below). OpenROAD's timer with both
corners loaded and one file read for both reads the FF clock tree about 5 ps late at launch and capture and
gets hold up to 4.6 ps wrong, so hold was judged against sign-off directly.

Cause
-----

What the flow's timing set-up and sign-off's do alike and differently:

=======================  ===========================  =========================  ===================
Item                     Flow's set-up                Sign-off                   Seen on the 200, ps
=======================  ===========================  =========================  ===================
Liberty                  SS and FF in one session,    one corner a session,      none
                         LVT first, the kit's files   RVT first, own copies of
                                                      the sequential files with
                                                      the clock gate's ``when``
                                                      taken out
Derates, uncertainty,    the SDC, propagated clocks,  the same SDC, propagated   none
clocks, CRPR             CRPR on                      clocks, OCV, CRPR on
Extraction               the router's (145.0 pF on    OpenRCX (134.1 pF), read   mean -5 to -13,
                         ``zrop_eco1``), read once    before and after the SDC   largest -25.4
                         after the SDC for both
                         corners
Port budgets' reference  chosen before the            chosen on the extraction,  -1.9 to +0.4 at SS,
register                 extraction is read, both     one corner                 +1.4 to +2.5 at FF
                         corners loaded
Gate inputs that carry   timed as switching together  timed one at a time        up to -7.6
one net
=======================  ===========================  =========================  ===================

- The extraction makes DR-23's 24 ps, not the timer. The router's extractor gives the ECO 1 layout 8.1% more
  net capacitance than OpenRCX, so every cell drives a heavier load. ECO 1's worst endpoint
  (``u_hiz/hiz3/u_ram/ce_in``, from ``u_input/r2_y[6]``) loses 24.6 ps on the flow's extraction, 24.1 ps of
  it in cell delay and 0.6 ps on the wires. On sign-off's extraction the flow's timer gives +70.70 ps against
  sign-off's +70.71 ps.
- The flow's timer times the inputs of a gate that carry one net as switching together. Sign-off's timer, and
  OpenROAD's, take each input alone from the Liberty tables. Synthesis ties inputs so (``u_rmw/_08442_``, an
  AOI322xp5 with B1 and B2 on one net and C1 and C2 on another): that arc takes 35.68 ps in the flow against
  29.79 ps in sign-off. Every register-path difference over 0.8 ps on sign-off's extraction sits in cell delay
  on such gates.
- The SDC takes each port budget from the register nearest the mean clock arrival. The flow reads its SDC
  before the extraction, with both corners loaded, and both timers then choose ``u_axi/r_entry[0][171]`` on
  the 1.0 GHz layouts. Sign-off, one corner a session on its extraction, chooses another register on each
  level, so every port path moves by one offset. At SS the offset is small and mostly pessimistic in the
  flow. At FF the flow is 1.4 to 2.5 ps optimistic, which the recovery's hold rule reads.

The pending row follows from the extraction. On ``zrop_1100_eco2`` sign-off's worst endpoint
``u_dispatch/used[4]`` fell from +63.4 to +60.2 ps. The recovery kept it on the flow's extraction, where its
worst path (from ``u_input/r2_y[6]``) had 59.36 ps and the path from ``u_input/r2_y[3]`` 73.42 ps. The
recovery spent 14.3 ps on the second path, to 59.15 ps, just above the endpoint's floor of 58.86 ps. On
sign-off's extraction the flow's timer starts the same two paths at 62.66 and 75.76 ps and ends the second at
60.06 ps, under the first. The two timers agree on this endpoint within 0.14 ps, and the recovery's floors
were held on another extraction than sign-off's.

Dissected paths
---------------

Sign-off's worst path to each endpoint, the flow's timer less sign-off's, in ps (``paths.txt`` of each level;
sign-off's side from OpenROAD's timer, whose register slacks equal sign-off's):

=============================================  ==================  ========  =======  ======  ===========
Endpoint                                       Level               Sign-off  Flow     Cell    Other parts
=============================================  ==================  ========  =======  ======  ===========
``u_rmw/r5_qmax[15]`` D, rise                  ``zrop``            +138.40   +131.26  +7.18   within 0.03
``u_fill_evict/u_compress/tile_fits`` D, rise  ``zrop_eco1``       +147.92   +141.00  +6.92   within 0.04
``u_axi/axi_araddr[37]`` D, rise               ``zrop_eco2``       +140.13   +132.50  +8.79   wire +0.39
``u_fill_evict/alloc_tile[4]`` D, rise         ``zrop_1100_eco2``  +84.54    +78.93   +5.56   within 0.08
``u_hiz/hiz3/u_ram/ce_in``, own RC             ``zrop_eco1``       +70.71    +46.15   +24.05  wire +0.55
=============================================  ==================  ========  =======  ======  ===========

On ``zrop_eco2`` the rise path through ``u_axi/_3937_`` (AO32x1) is the flow's worst edge and the fall path
sign-off's. The last row is the flow's own extraction against sign-off's, both in the flow's timer.

Fix
---

The flow's timing set-up is not changed in this run, since ``flow/`` is an input of every released layout.
The proposed change is a timer setting in ``tools/timer.tcl`` that times gate inputs one at a time, which
``read_timing`` sources where the make include names the file. It was applied in a clone of 0d63b56 and timed
on the released layouts (the last columns of the setup table): register paths then lie within -0.76 and
+0.19 ps of sign-off on all five levels, and only the port offsets stay. It changes no extraction. Taken into
the flow, it would change the netlist of every level, since repair and the recovery then see up to 7 ps more
slack on such gates, so it belongs with a level that is laid out anew (``zrop_compact``) or a new release.

The extraction can't be matched inside the flow's timer, which has no OpenRCX, but the flow already writes
sign-off's extraction: the SPEF view of each layout (``views/rc/zrop.spef``) equals sign-off's
``parasitics/SS.spef`` on all five levels but for its header. The recovery can therefore hold its guard on
that file and keep the stage floors of rule (d) on the flow's extraction, which the stage margin check reads,
as DR-23 asks. We tried this on ``zrop_1100`` in our own folders, with no file of ``main`` changed:

- The guard is measured on the base's OpenRCX view with slow wires and coupling.
- The recovery times a second functional scene at SS on that view, and the guard rule, with its 0.5 ps for
  endpoints already under it, is held there. The stage floors stay on the flow's extraction.
- The flow's extraction is read scene by scene. A file read without a scene replaces the parasitics of every
  scene, the second one's too, which we saw once (``used[4]`` read 59.15 ps on the OpenRCX scene after such a
  read, 60.06 ps before).
- The recovery's sessions time gate inputs one at a time, as above.

Sign-off's slack (``--only slack``, on its own output folder) then ran on the trial layout:

=========================================  ======================  =====================
Figure                                     R22 ``zrop_1100_eco2``  Trial
=========================================  ======================  =====================
Guard: registers, macro reads, writes      66.9, 165.6, 147.4 ps   83.3, 191.2, 176.6 ps
Cells swapped                              23,290                  21,757
Library saving (state-averaged)            671.6 uW                651.1 uW
Sign-off setup WNS, func SS                +60.20 ps               +63.07 ps
Sign-off hold WNS, func FF                 +6.33 ps                +6.17 ps
Endpoints under their guard at the start   330                     405
Of these, losing over 0.5 ps in sign-off   13 (largest 5.39 ps)    0 (largest 0.48 ps)
Endpoints new under their guard, sign-off  2                       1 (by 0.16 ps)
Worst global-route loss (margin 70 ps)     69.5 ps                 69.5 ps
Endpoints below zero on slow wires         28                      13
=========================================  ======================  =====================

Every endpoint that sign-off had under its guard on the base kept its slack within 0.5 ps, and sign-off's
worst setup slack stays 0.37 ps under the base's. The guard itself grows on OpenRCX's view (83.3 against
66.9 ps at registers), because OpenRCX gives more coupling (72.5 against 49.9 pF on ``zrop_eco1``), so the
recovery saves 3% less. On the flow's own extraction the trial's worst endpoint falls to +53.2 ps, held only
by its stage floor there. The stage margin check passes on the trial's table. The change was then taken into
the recovery (``eco/eco2``, with the timer setting in ``tools/``). It changes the netlists of ``zrop_eco2``
and ``zrop_1100_eco2``, which run R26 rebuilt and signed off, and ``zrop_compact`` takes it from its first
recovered layout (run R25). No other level's netlist changes. The timer setting is read by the recovery's and
the guard's sessions only, and the flow's stages keep their own set-up, which is up to 7.6 ps pessimistic at
gates with inputs on one net.

Slow wires
----------

``make slow-wires`` (``scripts/slow_wires.mk``) times a routed layout on its own extraction and again under
the recovery's slow-wire assumption (every R and C raised by 10%, coupling at 1.5 times, the settings and
script of the recovery's guard). A level passes its database, extraction and output folder, and
``zrop_1100`` and later ``zrop_compact`` call it through their own prefix, which brings their constraints. On the recovered
layouts of R22 and their own extraction, setup at SS, functional mode. These are estimates on the project's
own assumptions, not targets:

=====================================  ================  ===================
Figure                                 ``zrop_eco2``     ``zrop_1100_eco2``
=====================================  ================  ===================
Worst setup slack, own extraction      +47.1 ps          +57.9 ps
Worst setup slack, slow wires          -29.2 ps          -32.4 ps
Endpoints below zero                   8                 28
Registers and ports below zero         0 (worst +5.6)    23 (worst -32.4)
Macro reads, writes below zero         5, 3              2, 3
With the macro terms (55, 20 ps)       24, 7             19, 6
=====================================  ================  ===================

The macro terms rest on the typical-only SRAM models and are estimates themselves. The base layouts had 7
endpoints below zero on ``zrop_eco1`` (macro reads and writes, worst -29.5 ps) and 2 on ``zrop_1100``. On
``zrop_1100_eco2``, 26 endpoints are new below zero, 23 of them registers (``u_axi/axi_awaddr[39]`` at
-32.4 ps, ``u_rmw/r6_min`` bits at -12 to -19 ps). The recovery kept their nominal slack above the guard, but
slower drivers lose more on slow wires: the largest register loss over the 500 worst endpoints rose from the
guard's 66.9 ps on ``zrop_1100`` to 104.8 ps on the recovered layout (124.6 against 129.6 ps on
``zrop_eco2``). The guard as measured on the base layout therefore does not bound the recovered layout.

Not run or open
---------------

- Only the functional mode at SS (setup) and FF (hold), and only sign-off's 200 worst endpoints of each; the
  shift mode and TT were not compared.
- Sign-off's side of the dissected paths comes from OpenROAD's timer. A one-off session of it on sign-off's
  own Liberty list, database and extraction of ``zrop`` gave sign-off's setup slack at all 37,324 endpoints
  to 0.001 ps. The make target sets the flow's timer beside OpenROAD's timer with the flow's set-up, which
  equals sign-off at register endpoints but not at ports or at FF.
- No layout of the flow was built with the timer setting, so its effect on repair and the stage margins is
  not known. On the trial only sign-off's slack and the stage margin check ran: not frozen, goals, power,
  equivalence or the faults, and not the power tool's leakage. ``zrop_eco2`` was not tried.
- The port offsets stay with either change. They come from the register that the SDC picks with both corners
  loaded, which one session can't match to sign-off's one corner a session.
- The slow-wire figures use the router's extraction. On OpenRCX's extraction the coupling is 72.5 pF against
  49.9 pF on ``zrop_eco1``, and the guard measured on it is larger.
