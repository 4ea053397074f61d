=========
DRC draws
=========

Sign-off's drc check runs the flow's KLayout deck on 47 of the die's 231 windows of 10 um, drawn anew for each seed.
On the routed design of commit 86b39eb nine further draws were run as a review, each on its own::

   signoff run signoff/dunker_rm.toml --only drc --seed N -j 4 --out build/drc_draws/seedN

These are no second sign-off: the verdict of each is PARTIAL, with drc alone passed.

.. list-table::
   :header-rows: 1

   * - Draw
     - Windows
     - Judged markers
     - Markers of stock rules, not judged
     - Time
   * - whole run with ``--record``, default seed
     - 47
     - 0
     - 116,943
     - in the whole run
   * - seed 1
     - 47
     - 0
     - 121,306
     - 409 s
   * - seed 2
     - 47
     - 0
     - 115,824
     - 412 s
   * - seed 3
     - 47
     - 0
     - 115,389
     - 398 s
   * - seed 4
     - 47
     - 0
     - 116,838
     - 386 s
   * - seed 5
     - 47
     - 0
     - 116,474
     - 386 s
   * - seed 6
     - 47
     - 0
     - 117,411
     - 388 s
   * - seed 7
     - 47
     - 0
     - 115,774
     - 371 s
   * - seed 8
     - 47
     - 0
     - 116,616
     - 371 s
   * - seed 9
     - 47
     - 0
     - 118,188
     - 377 s

No draw found a marker outside the 14 rules that stock blocks of the kit break too.
In seed 1 those were, by count: V7.M8.AUX.2 81,290, V6.M7.AUX.2 17,232, V4.M5.AUX.2 6,317, V5.M6.AUX.2 5,350, M1.S.2 3,074, LIG.S.4-5 3,073, V2.M3.AUX.2 2,489, LIG.LISD.S.7 1,016, M4.S.5 922, V0.S.1 266, M5.S.5 216, GATE.S.1 33, M4.S.3 21 and M4.S.4 7.
The counts differ between draws, so each draw took other windows.

The report names no windows, so how many distinct windows the ten draws covered together is not known.
If each draw takes 47 of the 231 windows at random and independently of the others, ten draws leave a window unchecked with a chance of (184/231)^10, about 10%, so they would cover about 207 of the 231 windows. That figure is an estimate under that assumption, not a count.
Three earlier draws (seeds 1 to 3) on the design of commit 86888b6 also found no judged marker.

The macros have no layout and are checked as their LEF pins, and the deck has no antenna rules, so neither was drawn here.

Release 1.1
===========

On the routed design of commit 7b661cb, with the spare cells, four further draws were run the same way (seeds 11 to 14, without ``-j``).

.. list-table::
   :header-rows: 1

   * - Draw
     - Windows
     - Judged markers
     - Markers of stock rules, not judged
     - Time
   * - whole run with ``--record``, default seed
     - 47
     - 0
     - 116,460
     - in the whole run
   * - seed 11
     - 47
     - 0
     - 113,952
     - 297 s
   * - seed 12
     - 47
     - 0
     - 116,090
     - 303 s
   * - seed 13
     - 47
     - 0
     - 118,352
     - 304 s
   * - seed 14
     - 47
     - 0
     - 116,526
     - 312 s

The stock rules were those of release 1.0 and one more, GATE.ACTIVE.S.4, with a single marker at (88.84, 55.51) um in the record run and in seeds 13 and 14, among the design's own cells and not in a spare cluster.
The spare clusters add LIG.LISD.S.7 markers where their cells abut, such as 32 of them in cluster r1c2 of the record run; the rule is one that stock blocks break too.
Under the same assumption of independent draws, the five draws of release 1.1 leave a window unchecked with a chance of (184/231)^5, about 32%, so they would cover about 157 of the 231 windows; this is an estimate, not a count.
