DRC window draws
================

Sign-off's DRC check runs the kit's deck on a draw of windows of about 10 um, 36 of the lane's 78
and 267 of the top's 1,334, and ``--seed`` draws others. Without a seed the draw is the same in
every run, so the release sign-offs saw the same windows each time. We ran further draws with
``signoff run signoff/LEVEL.toml --only drc --seed N -j 2`` (or ``-j 3``), each with its own
``--out``, on the release layouts, and recorded the windows that each run saw.

``scripts/drc_windows.py`` reads the window GDS files that a run leaves in its ``drc`` folder and
finds the window of each from its shapes (the grid is 6 x 13 in the lane and 23 x 58 in the top).
In every file at least 76% of the shapes lay in one window. It fails on a folder without window
files, as it did when given one. The windows of each run are in ``runs/drc_windows_lane.json``
and ``runs/drc_windows_top.json``, which it wrote.

Lane
----

The lane's layout is the same in release 1.0 and in the earlier release of bd6ef57, byte for byte
in its DEF, so every lane draw counts for 1.0. Seeds 101 to 107 were drawn first. Six windows were
still unchecked, four of them on the lane's north and south rows, so we started runs of seeds 108
to 130 and stopped each once its windows were cut, to find draws that held them. Seeds 110, 116,
117, 121, 123 and 130 did, and ran in full.

.. list-table::
   :header-rows: 1
   :widths: 30 14 18 38

   * - runs
     - windows each
     - judged markers
     - markers in rules that stock blocks break
   * - release sign-off of bd6ef57, make_signoff_01, make_signoff_04 (one draw)
     - 36
     - 0
     - 18,181
   * - seeds 101 to 107, 110, 116, 117, 121, 123, 130
     - 36
     - 0
     - 17,758 to 18,531 in 10 to 12 rules

All 78 of the lane's windows have been checked, and no run found a marker in a judged rule.

Top
---

The top's layout of release 1.0 is new (the power grid and placement changed), so only draws on
it count. The draws on the previous layout (seed 101 passed, seed 102 was stopped when the layout
changed) are left out.

.. list-table::
   :header-rows: 1
   :widths: 30 14 18 38

   * - run
     - windows
     - judged markers
     - markers in rules that stock blocks break
   * - make_signoff_04 (the default draw)
     - 267
     - 0
     - 268,007 in 17 rules
   * - seed 101
     - 267
     - 0
     - 263,070 in 16 rules
   * - seed 102
     - 267
     - 0
     - 262,372 in 17 rules
   * - seed 103
     - 267
     - 0
     - 265,271 in 17 rules
   * - seed 104
     - 267
     - 0
     - 265,179 in 16 rules

The five draws held 573 of the top's 1,334 windows, and no run found a marker in a judged rule. The
top's windows hold less than the lane's, and in every top window file at least 49% of the shapes
lay in one window.

Release 1.0.1
~~~~~~~~~~~~~

Release 1.0.1 has release 1.0's layout byte for byte (its final DEF, in *Release 1.0.1: timing
views and own checks*), so every draw above counts for it, and the further draws ran on the base
build of that record, which rebuilt the same layout. The draws are not uniform: every pair of the
first seven shared 150 to 164 of their 267 windows, where independent draws would share about 53,
and 73 windows were in all seven. Each further draw therefore adds far fewer than a fifth of the
unchecked windows. We started a run for each new seed, read its windows once they were cut (about
ten minutes into the run, with ``scripts/drc_windows.py``'s reading of each window file), and let it
run on only when it added at least 30 unchecked windows; otherwise we stopped it and took the next
seed. Several draws ran side by side, each with ``-j 3`` and its own ``--out``.

.. list-table::
   :header-rows: 1
   :widths: 24 14 16 18 28

   * - run
     - windows
     - unchecked windows added
     - judged markers
     - markers in rules that stock blocks break
   * - seeds 108, 109, 114, 116
     - cut only
     - 43, 51, 23, 27
     - not run
     - stopped once cut (108 and 109 under a first rule that asked as many new windows as a uniform draw would give)
   * - seed 110
     - 267
     - 49
     - 0
     - 264,028 in 17 rules
   * - seed 111
     - 267
     - 37
     - 0
     - 267,722 in 17 rules
   * - seed 112
     - 267
     - 39
     - 0
     - 267,065 in 16 rules
   * - seed 113
     - 267
     - 41
     - 0
     - 261,128 in 16 rules
   * - seed 115
     - 267
     - 30
     - 0
     - 264,478 in 17 rules
   * - seed 117
     - 267
     - 30
     - 0
     - 263,701 in 16 rules

The eleven draws hold 799 of the top's 1,334 windows (``scripts/drc_windows.py --keep`` with the
earlier file, ``runs/drc_windows_top.json``), and no run found a marker in a judged rule. Each draw
ran 4,099 to 5,724 s at ``-j 3`` beside the release run and other analyses; release 1.0's draws took
about 40 minutes on a quieter machine. The last draws added about 30 windows each, so the 535
windows left would need many more draws at this rate.

Not checked
-----------

- The top's windows that no draw held (535 of 1,334).
- The inside of the SRAMs, which have no layout in the kit and are black boxes to the deck.
- Markers in the rules that stock blocks break too, which sign-off does not judge.
