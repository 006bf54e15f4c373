Cell count and the butterfly count
==================================

The plan keeps two butterflies per cycle unless the first synthesis exceeds
38,750 cells (1.25 times the statement's 31,000). The first count of the
complete RTL was over that bar:

::

   make synth                         (flow/abc.script: map -B 0.9, upsize, dnsize)
   sgr_peak 17,924   sgr_fft 17,328   sgr_fold 4,239   total 45,569

Cause
-----

Two things made the count high, neither of them the butterfly count.

* The ABC script mapped for delay alone. The netlist was mostly two-input
  NAND and NOR gates and 5,240 inverters, with few complex gates, although
  the placed design had 0.99 ns of setup slack to spare.
* The peak lanes squared each component with a generic carry-save tree over
  32 full-width rows. Eight squares are needed per cycle, so the squarers
  alone were over 10,000 cells.

Fix
---

``flow/abc.script`` now maps with ABC's area-flow mapper (``&nf``) under the
same delay target, followed by the same sizing. The peak lanes use a
digit-based squarer and feed lanes 1 to 3 into lane 0's ranking, so there is
no separate merge ranking. The transform's complex multipliers became radix-4
digit multipliers with one carry-save tree each.

==================  ===============  ================  ===============
sgr_core            delay mapping    area mapping,     area mapping,
                    first RTL        first RTL         reworked peak
==================  ===============  ================  ===============
``sgr_peak``        17,924           13,771            12,327
``sgr_fft``         17,328           13,118            13,137
``sgr_fold``        4,239            3,422             3,415
total cells         45,569           34,487            33,049
cell area (um2)     603,550          569,085           557,300
placed WNS (ns)     +0.99            +0.55             +0.64
==================  ===============  ================  ===============

The block now has 33,049 cells, against the plan's estimate of about 33,000,
so ``BUTTERFLIES`` stays at 2 and the throughput target of 21,000 cycles per
hypothesis stands. ``sgr_peak`` is still about twice its planned 6,500 cells,
because eight exact 16-bit squares per cycle cost about 5,000 cells on their
own. The count by unit is in ``sgr_core_cells.csv``.

``sgr_fft`` builds only ``BUTTERFLIES = 2``. Any other value stops
elaboration, so the parameter cannot silently select a design that does not
exist.
