.. ====================================================================
.. record.rst
.. Run r22, release 1.3's final layout timed at 909 ps
.. ====================================================================

=====================================================
Run r22: release 1.3's final layout timed at 909 ps
=====================================================

1 Purpose
=========

Run r22 is the first measurement of release 1.4, the 1.1 GHz speed
grade: before anything changes, release 1.3's final layout (run r20,
``build/clock_power/final``) is timed at a 909 ps clock with sign-off's
corners, derates and extraction, and every endpoint is counted by unit
and path class. The layout, its RTL and its flow are release 1.3's; only
the clock of the functional constraints differs.

2 What was run
==============

``make speed-measure-final`` on the working tree that became commit
the record names in ``runs/index.rst``:

* ``signoff run signoff/shire_tf_speed.toml --only timing -D
  layout=build/clock_power``: sign-off's timing group (parasitics,
  electrical, slack, corners, exceptions, constrained, clocks, sdc) on
  release 1.3's final DEF and GDS with ``constraints/func_speed.sdc``
  (909 ps, uncertainties of 30 and 8 ps, port budgets of 400 and 550 ps
  from the mean register arrival) and ``constraints/shift.sdc``, both
  modes, SS, TT and FF. Sign-off ran 10 min 39 s at ``-j 8``.
* ``scripts/path_classes.py`` on sign-off's timing tables of each mode
  and corner: every endpoint's worst slack with its start point, counted
  by path class and endpoint unit, and the ten worst setup and hold
  paths of each mode and corner. The whole output is
  ``runs/r22/classes.txt`` (generated, with its generator named there).
* ``flow/endpoint_slack.tcl`` on release 1.3's final database with
  sign-off's SS and FF SPEF files: the cells on each failing path, for
  the threshold voltage census.

3 Result
========

Sign-off's timing group: every check passed except setup at SS in the
functional mode. Sign-off's words::

   FAIL  slack        35 of 36 items passed
           fail setup/func/SS: -0.058484 ns (at least 0),
           trilinear[1].u_engine.y1_ty[3]$_DFFE_PP_/QN to
           trilinear[1].u_engine.y2_value[33]$_DFFE_PP_/D;
           372 of 27921 endpoints miss, by 9.439 ns in all
   PASS  clocks       10 of 10 items passed
   figures: period_ns=0.909 setup_slack_ns=-0.058484 hold_slack_ns=0.008427

Hold is met at every corner in both modes (+8.4 ps at FF, the layout's
own figure at 1.0 GHz), setup in the shift mode by 5.55 ns, and the
port registers lie within 33.9 ps of the mean arrival against sign-off's
5% of the period (45.5 ps). The register skew is release 1.3's 96.4 ps.

Setup at SS in the functional mode, failing endpoints by class (the
classes that do not fail are in ``classes.txt``):

.. code-block:: text

   Class                          Endpoint unit          Miss   Worst (ps)  Total (ps)
   lerp stages                    trilinear.u_engine      131      -58.5     -3429.6
   lerp stages                    u_tree                   53      -57.0     -1603.6
   bank sequencing                channel.u_bank          104      -48.8     -2465.4
   weight generator               u_issue                  39      -44.0      -859.1
   tag lookup and victim choice   u_brick_tags             16      -49.2      -595.2
   miss address                   u_miss_fill               9      -49.4      -330.7
   port paths                     inferred clock gates      9      -40.5      -143.3
   stall and gate enables         inferred clock gates     11       -1.7       -12.2
   all                                                    372      -58.5     -9439.1

Request, select, issue and result logic, the SRAM paths (+296.9 ps at
the SRAM pins), the scan hops and the other port paths meet 909 ps. The
failing port paths run from ``fill_valid`` (550 ps budget, 329 ps left
inside the block) to the enables of inferred clock gates in the fill
capture logic; the failing gate enables are stage gates within 2 ps.

Ten worst setup paths at SS, functional mode:

.. code-block:: text

      -58.5  trilinear[1].u_engine.y1_ty[3] -> trilinear[1].u_engine.y2_value[33]
      -57.4  trilinear[0].u_engine.y1_ty[2] -> trilinear[0].u_engine.y2_value[35]
      -57.0  u_tree.x1_g1x[2] -> u_tree.x2_value[16]
      -55.1  u_tree.x1_g1x[2] -> u_tree.x2_value[13]
      -54.5  u_tree.y1_g1y[2] -> u_tree.y2_value[16]
      -52.5  u_tree.x1_g1x[2] -> u_tree.x2_value[27]
      -52.4  u_tree.x1_g1x[2] -> u_tree.x2_value[14]
      -51.8  trilinear[1].u_engine.x1_tx[1] -> trilinear[1].u_engine.x2_value[34]
      -50.9  trilinear[3].u_engine.y1_ty[2] -> trilinear[3].u_engine.y2_value[17]
      -49.4  u_brick_tags.miss_brick[19] -> u_miss_fill.plane_low[20]

Ten worst hold paths at FF, the same in both modes, all scan hops
(bank buffer registers and one engine register), +8.4 to +9.1 ps; at
SS the worst hold is +19.8 ps. The ten worst of every mode and corner
are in ``classes.txt``.

Threshold voltage census of the 2,686 cells on the failing setup paths
(read on sign-off's SS SPEF; the timer of the place-and-route tool
counts 400 failing endpoints where sign-off counts 372, by 0.5 ps
around zero): LVT 1,420 (52.9%), RVT 326 (12.1%), SLVT 939 (35.0%),
one SRAM. The failing paths are thus already a third SLVT, against
6.6% in the whole layout, and about half LVT.

4 Reading
=========

The layout was repaired to meet 1.0 GHz with a margin and no more, so
at 909 ps every class whose paths the repair left near +30 to +40 ps at
1.0 GHz fails, by at most the 91 ps that the period lost minus its old
slack: the lerp stages, bank sequencing, tag lookup and miss address
all fail by 44 to 59 ps, which says little about their logic. The
weight generator's own path, ``fraction_s1`` to ``s_s2``, is among them
(-44.0 ps). No class fails by more than 59 ps, so the next step, release
1.3's flow at 909 ps with synthesis given the new period (run r23),
decides which classes need more than the flow's repair.
