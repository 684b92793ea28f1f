Lane DRC draws
==============

Sign-off's DRC on ASAP7 divides the die into a grid of windows of at most
10 um and runs the deck on a share of them. The released lane's outline
(122.688 x 61.02 um) gives 13 columns of 9.438 um and 7 rows of 8.717 um, 91
windows in all, and every draw checks 36 of them. The draw is weighted by the
signal wiring in each window, so the sparsely wired windows near the edges of
the die come up rarely. Further draws were run on the
released lane (``build/rast_lane/final.gds``) until every window had been
checked at least once.

.. code-block:: text

   signoff run signoff/rast_lane.toml --only drc --seed N -j 2 --out build/drc_lane/seed_N
   python3 scripts/drc_windows.py build/rast_lane/final.gds build/signoff/rast_lane build/drc_lane/seed_1 ... build/drc_lane/seed_13

Seeds 1 to 13 were run two at a time. Seed 13 had already started when seed 12
completed the union, and was left to finish.

Counting the windows
--------------------

A run's ``report.json`` gives only how many windows were checked, in a note of
the ``drc`` check ("the deck ran on 36 of the die's 91 windows"). The windows
themselves are the cuts ``drc/window0.gds`` to ``window35.gds`` in the run's
output folder. They are numbered in order of wiring, not by place, so one name
is a different window in each draw and the file names cannot be merged.

``scripts/drc_windows.py`` builds the grid from the layout's outline and finds
the window of each cut from the centres of its shapes under 1 um. A cut also
holds whole long wires and the nearest tap cell, which reach past the window.
It then checks each run against its report: the number of cuts against the
note, the layout's SHA-256 among the report's inputs, the design's name, no
two cuts in one window, and every marker in ``drc/violations.txt`` touching a
window that was found. The union is taken over the runs in the order given.
Windows are named (column, row), counted from 0 at the south-west corner.

The script exits 1 on each of these bad inputs, which were tried: an output
folder without ``report.json``, one cut removed, the top's report given with
the lane's layout, and a ``violations.txt`` moved 20 um east.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 14 12 10 10 14 14

   * - Seed
     - Windows checked
     - New
     - Union
     - DRC
     - Run time (s)
   * - 0 (release)
     - 36
     - 36
     - 36
     - PASS
     - 600
   * - 1
     - 36
     - 20
     - 56
     - PASS
     - 789
   * - 2
     - 36
     - 11
     - 67
     - PASS
     - 768
   * - 3
     - 36
     - 5
     - 72
     - PASS
     - 747
   * - 4
     - 36
     - 6
     - 78
     - PASS
     - 772
   * - 5
     - 36
     - 7
     - 85
     - PASS
     - 738
   * - 6
     - 36
     - 4
     - 89
     - PASS
     - 741
   * - 7
     - 36
     - 1
     - 90
     - PASS
     - 710
   * - 8
     - 36
     - 0
     - 90
     - PASS
     - 656
   * - 9
     - 36
     - 0
     - 90
     - PASS
     - 610
   * - 10
     - 36
     - 0
     - 90
     - PASS
     - 620
   * - 11
     - 36
     - 0
     - 90
     - PASS
     - 745
   * - 12
     - 36
     - 1
     - 91
     - PASS
     - 724
   * - 13
     - 36
     - 0
     - 91
     - PASS
     - 643

Run time is the ``drc`` check's own time from each report. Every further draw
ended ``SIGNOFF PARTIAL``, as an ``--only`` run does. Seed 0 is the lane's
sign-off folder ``build/signoff/rast_lane``. That folder was rewritten during
this work by a later whole lane sign-off on the same GDS (SIGNOFF PASS), and
the release's report, read before, and the new one gave the same 36 windows.
Seeds 1 to 12 alone also cover all 91 windows.

All 91 windows of the lane have now passed the deck at least once. The last
one, (12, 1), was first drawn by seed 12. Of the fourteen draws, (0, 6) and
(12, 1) were each drawn by one, and (1, 5), (5, 0), (11, 6) and (12, 6) by two.
No draw found a marker outside the rule classes that stock blocks
break. Each draw left 15,732 to 18,368 such markers in 11 or 12 classes
unjudged.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 724 s
           note: the deck ran on 36 of the die's 91 windows; --seed draws others
           note: 18217 markers lie in 11 rules that stock blocks break too, and are not judged
   build/drc_lane/seed_12                        36    1    91 pass   PARTIAL  723.6
   grid 13 columns x 7 rows, 91 windows; checked 91, unchecked 0

Top draws on record
-------------------

The top's outline (1046.304 x 226.8 um) gives 105 columns and 23 rows, 2,415
windows, of which each draw checks 483. The same script read the two further
draws on the released top (``build/drc_seed2`` and ``build/drc_seed3``).

The working build's copy of the release's top report in
``build/signoff/rast_top`` was replaced by a later whole top run on the same
GDS, which stopped during DRC. The release run's own build folder still holds
its report and cuts, and the script read them with the marker check, so the
first row below is the release's draw as reported.

.. list-table::
   :header-rows: 1
   :widths: 14 12 10 10 14 14

   * - Seed
     - Windows checked
     - New
     - Union
     - DRC
     - Run time (s)
   * - 0 (release)
     - 483
     - 483
     - 483
     - PASS
     - 2,891
   * - 2
     - 483
     - 274
     - 757
     - PASS
     - 5,643
   * - 3
     - 483
     - 185
     - 942
     - PASS
     - 4,507
   * - 4
     - 483
     - 193
     - 1,135
     - PASS
     - 4,473

The four top draws together checked 1,135 of the 2,415 windows (47%), so 1,280
windows of the top have never been checked. Seeds 2 and 3 alone, from their
reports, cover 733. The draw with ``--seed 4`` (``signoff run
signoff/rast_top.toml --only drc --seed 4 -j 4 --out build/drc_top/seed_4``)
ran later, beside the release 1.1 run, on the same GDS (its SHA-256 equals the
release's input). The draws overlap heavily because all of them favour the
densely wired windows, and the figure of at most 1,449 given in the release
record is an upper bound that the draws did not reach. Draws of the ECO's top
are in the ECO's record.

Not checked
-----------

Sign-off gives no list of the windows it checked. The windows here rest on
the cuts' shapes, confirmed against each report's markers. The union shows only that each lane window passed once. Markers
in the stock rule classes are never judged, and the lane was not run as one
whole-die deck. Most of the top remains unchecked.
