.. ====================================================================
.. record.rst
.. Run r27, more DRC draws on release 1.4's final layout
.. ====================================================================

======================================================
Run r27: more DRC draws on release 1.4's final layout
======================================================

1 Purpose
=========

Sign-off's DRC deck runs on 59 of the die's 294 windows, drawn at
random. Release 1.4 is a new layout in which every wire is new, so the
one default draw of its whole sign-off (run r25) leaves most of the die
unread by the deck. Run r27 draws ten more sets of windows on the same
final layout.

2 Method
========

The final layout of run r25 in ``build/speed/final`` (``shire_tf.def``
sha256 ``7e5eee59987d947c...``, ``shire_tf.v`` ``5efc8f50d886b13e...``,
the files that the release run r26 rebuilt) was judged by
``signoff run signoff/shire_tf_speed.toml --only drc --seed N -j 2``
for the seeds 2 to 11, each with its own ``--out``
(``build/drc_speed/sN``), two at a time beside the release run.
``scripts/drc_windows.py``, given the final DEF as both start and final,
counts the windows of the default draw (run r25's whole sign-off) and
the ten new ones.

3 Result
========

Every draw passed, with 0 violations judged:

.. code-block:: text

   seed  result                                  judged  stock-rule markers (not judged)
      2  PASS  drc  3 of 3 items passed, 1179 s       0  28185 in 13 rules
      3  PASS  drc  3 of 3 items passed, 1171 s       0  28306 in 13 rules
      4  PASS  drc  3 of 3 items passed, 1124 s       0  28565 in 13 rules
      5  PASS  drc  3 of 3 items passed, 1186 s       0  27868 in 12 rules
      6  PASS  drc  3 of 3 items passed, 1178 s       0  28377 in 12 rules
      7  PASS  drc  3 of 3 items passed, 1153 s       0  27994 in 14 rules
      8  PASS  drc  3 of 3 items passed, 1096 s       0  26323 in 13 rules
      9  PASS  drc  3 of 3 items passed, 1120 s       0  27605 in 12 rules
     10  PASS  drc  3 of 3 items passed, 1194 s       0  27347 in 13 rules
     11  PASS  drc  3 of 3 items passed, 1189 s       0  29154 in 13 rules

The markers in the last column lie in the rules that sign-off notes as
broken by stock blocks too, and it does not judge them. The window
count of ``scripts/drc_windows.py``:

.. code-block:: text

   windows covered: 207 of 294

With the default draw, the eleven draws covered 207 of the die's 294
windows; 87 windows were in no draw. The count takes each clip as the
grid tile that holds its centre, so two clips of one draw in the same
tile count once.

4 Not checked
=============

87 windows of the release 1.4 layout were in no draw of the deck. The
run judged release 1.4's layout only.
