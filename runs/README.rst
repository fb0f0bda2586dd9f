.. ==========================================================================
.. README.rst : layout runs and their records
.. ==========================================================================

=================
Valerian-AMC runs
=================

1. Run table
============

``runs.csv`` holds one row a layout run: the netlist's time, the change,
the stage reached, the worst setup slack at ss, the worst hold slack, the
global-route overflow (tracks over the real capacity, and in brackets over
the capacity less the router's reserve), the detailed-route violations and
the placed utilisation. Slack figures say whether they come from the flow's
own extraction or from the sign-off command. Total negative slack was not
recorded for runs r01 to r21; from r21 on it is 0 wherever the worst slack
is positive. Cell area is in the run records where it decided something
(r21: 524,917 um2 of standard cells) and, for the recorded whole run, in
``signoff.csv`` (r97: 533,118 um2; r76: 524,003 um2).

2. Run records
==============

Each ``NNN_name.rst`` is the record of a run that decided something: the
failing paths or report lines, the cause, the fix and the figures before
and after. ``signoff.csv`` is written by the sign-off command's
``--record`` and holds the main figures of the recorded whole runs: the
release run of ``make signoff`` at commit 246c6bb, which recorded layout
r97 again under valerian_amc (the same figures as at commit ea3e7c9,
release 1.1) and ECO 1's layout e1h under valerian_amc-eco1 (release
1.2). The release run of revision B (release 2.0, commit 89e9976, run
r105, layout r100) recorded its figures under valerian_amc again, in
place of r97's, which stand in the file as committed with 11da52f; e1h's
rows under valerian_amc-eco1 stay, and release 1.0's stand in the file
as committed with c070271. The release run of release 2.1 (commit
621bef5, run r112, layout r111) recorded its figures under valerian_amc
in place of r100's, which stand in the file as committed with 1711cf5.
Run record 011 covers ECO 1, runs e1a to e1h; run record 012 covers
revision B, runs r98 to r105; run record 013 covers revision B on
release 1.1's pins, runs r106 to r112; run record 014 covers ECO 2, runs
e2a to e2q and the release run r113, whose ECO part recorded its figures
under valerian_amc-eco2. The release run of release 3.0 (commit 95da89b,
run r115, layout r114) recorded its figures under valerian_amc in place
of r111's, which stand in the file as committed with a1b33fd; e2q's rows
under valerian_amc-eco2 stay. Run record 015 covers revision C, runs
r114 to r116 (r116 at commit 25d5699 recorded the same figures).

3. Report excerpts
==================

``r22/`` holds short excerpts of the reports of run r22, the layout of the
whole run whole2. ``r46/`` holds the same for run r46, the layout of the
recorded whole run whole4 (SIGNOFF PASS): the placed slack per clock,
mode and corner, the worst paths of the sign-off run
(``scripts/worst_paths.py``), the clock report, the hold-buffer share,
the idle power ratio, the cells by unit, sign-off's early check from CI
and the whole run's verdict lines. ``r76/`` holds the release run's
excerpts (``make signoff`` at commit 5255cdf): the whole run's verdict
lines, the worst paths, the clock report, the trim stage's table, the
hold-buffer share, the idle power ratio, the hand-off view checks and the
own measures' verdicts. ``r75/`` holds the same for the first release
run (commit 02b521d), whose trim stage counted the scheduled pins in its
mean (run record 009). ``r97/`` holds the same for release 1.1 (``make
signoff`` at commit ea3e7c9 on outline 1.1, run record 010), and
``r96/`` the verdict lines of the first release run of 1.1 (commit
754993d), which failed the DRC check.

``e1h/`` holds the excerpts of ECO 1's part of the release run at commit
246c6bb: the ECO's whole sign-off verdict lines, the worst paths, the
clock report, the hold-buffer share, the idle power ratio, the count
buses' spread, the own measures' verdicts, the hand-off view checks, the
patch's counts, the cells added, removed, resized and moved against r97,
and the directed run with the synchroniser model on the released and the
patched RTL.

``rb/`` holds the excerpts of revision B's release run (``make signoff``
at commit 89e9976, run r105, layout r100): the whole run's verdict lines, the worst
paths, the clock report, the trim stage's lines, the hold-buffer share,
the idle power ratio, the own measures' verdicts, the bench with the
synchroniser model and its runs on release 1.1's RTL, the hand-off view
checks, and the register port's path sets (run by hand on the same
layout).

``rc/`` holds the same for the release run of release 2.1 (``make
signoff`` at commit 621bef5, run r112, layout r111), with the
register port's path sets run by hand on the same layout.

``e2q/`` holds the excerpts of ECO 2's part of the release run of
release 2.2 (``make signoff`` at commit a1b33fd, run r113, layout e2q on
r111): the ECO's whole sign-off verdict lines, its [frozen] items, the
worst paths, the clock report, the hold-buffer share, the idle power
ratio, the own measures' verdicts with the directed run ``guard``, the
chain flush, the hand-off view checks and the patch's report. The same
run built r111 again byte for byte and signed it off with the figures of
``rc/``.

``r115/`` holds the excerpts of the release run of release 3.0 (``make
signoff`` at commit 95da89b, run r115, layout r114): the whole run's
verdict lines, the worst paths, the clock report, the trim stage's
lines, the hold-buffer share, the idle power ratio, the floorplan check,
the own measures' verdicts and the hand-off view checks; the register
port's path sets, run by hand on the same layout; and ``make
bench-meta`` at commit 515fad5, whose lastword and delays replace those
of the release run's own step, and sign-off's function checks at
515fad5.

``r116/`` holds the excerpts of the second release run of release 3.0
(``make signoff`` at commit 25d5699, run r116, the same layout r114 byte
for byte): the whole run's verdict lines, the own measures with the
clock report's, idle power's, hold buffers' and utilisation's lines, the
bench with the synchroniser model and the hand-off view checks. Its
worst paths, trim lines and full clock report equal those of ``r115/``.
