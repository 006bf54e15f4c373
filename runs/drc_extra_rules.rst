The kit's extra DRC rules on the core
=====================================

Run ``drc_extra_v1`` judged the released core of ``release_v1`` with the kit's
whole deck, main and extra rules. It used ``signoff run --only drc -j 4`` on a
copy of ``signoff/sgr_core.toml`` without ``extra_rules = false``, on the
release databases, in an output folder of its own:

::

   PASS  drc          3 of 3 items passed, 1533 s
         note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist,
               RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
         note: density was not checked

The extra rules marked nothing. Every minimum-area rule reported no error
(``Rule M1.d: 0 error(s)`` to ``Rule M5.d: 0 error(s)`` in the deck's log), and
the main rules' Metal2 spacing (``M2.b``) had no marker either. So no flow
stage needed a fix, and the base layers of 1.0 needed no change for this
deck.

Where the earlier markers came from
-----------------------------------

The 1,126 minimum-area markers of ``signoff_chip_closure`` were read at the
chip, on an earlier core, inside ``sgr_core``, which the chip's run treats as
a black box. The chip's run of ``release_v1`` shows the same kind of marker,
all of them inside the block's outline, where the run does not count them:

=====  =======  =======================================
rule   markers  most common sizes (um)
=====  =======  =======================================
M2.d   272      0.20 x 0.57 (118), 0.21 x 0.29 (107)
M3.d   51       0.20 x 0.675 (39)
=====  =======  =======================================

The sizes are a router's minimum-area patch (0.20 x 0.57 um) and a Via1 to
Via2 landing (0.21 x 0.29 um), each alone. In the block's own GDS they
overlap. At chip (1,800.0, 1,939.98) um, which is (1,369.44, 1,509.06) um in
the block, the block holds a Metal2 patch from y = 1,508.49 to 1,509.06 um
over the via landing from 1,508.915 to 1,509.205 um, one polygon of
0.146 um2. The chip run's checked layout holds the landing without the patch.
So these markers belong to the chip run's stand-in for the black box, not to
the layout. A KLayout merge of Metal1 to Metal5 in the chip's merged
``6_final.gds`` of ``release_v1``, a diagnostic outside the project, found no
polygon under its minimum area.

The core's own sign-off now runs the extra rules in every ``make signoff``
(``signoff/sgr_core.toml`` and ``signoff/sgr_core_eco.toml`` no longer set
``extra_rules = false``). A ``--release`` run still leaves them out above
10,000 cells, so the release record names the ``make signoff`` run that
judged them. In run ``release_v1_1`` the DRC of ``sgr_core`` and of
``sgr_core_eco`` each ran 862 rules, main and extra, with 0 markers; the
core's took 2,247 s.
