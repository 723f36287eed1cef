Static drop against the bump pitch
==================================

The static drop is signed off with the block fed from bumps above it: each rail has a bump every 50 um, the two rails staggered by half a pitch, and each bump's 16 um pad joins every M9 strap of its rail beneath it (scripts/power_sources.py). The chip's bump map is not known yet, so we ran the sign-off's drop check alone at coarser pitches to find how sparse the map may be. Each run took the base revision's layout as rebuilt with the new register names (build/layout/final.def, the layout of runs/register_names.rst) and a copy of the sign-off configuration in build/ir_pitch whose feed points came from the same script with ``--pitch``. Nothing else in the configuration changed.

.. list-table::
   :header-rows: 1

   * - Bump pitch
     - Feed points VDD, VSS
     - Drop VDD
     - Drop VSS
     - Check
   * - 50 um (sign-off)
     - 63, 45
     - 1.05%
     - 2.28%
     - pass
   * - 55 um
     - 54, 36
     - 1.16%
     - 2.31%
     - pass
   * - 60 um
     - 45, 24
     - 1.32%
     - 3.03%
     - fail
   * - 70 um
     - 30, 24
     - 1.81%
     - 4.07%
     - fail

The 50 um row is the whole sign-off of that layout. The worst point on VSS is the west edge of bank 0 (10.5, 44.3 um) in every run: the first VSS column lies one pitch in from the west edge, and the bank's 3 mW is drawn at its far side. The feed count does not fall smoothly with the pitch, because the grid starts at a fixed corner. At 55 um the third VSS column still lands on the die and three rows of VSS bumps cover it, at 60 um only two rows do.

So the drop meets 3% with bumps up to 55 um apart on each rail, in this phase, and misses at 60 um. A chip map sparser than 55 um, or one whose VSS bumps stand further than about 55 um from the west edge of the bank band, needs a new analysis. The final revision draws 89.7 mW against the base's 89.2 mW and reads 2.29% on VSS at 50 um, so we take the same limit for it; its coarser pitches were not run.

Commands, from the checkout (the configurations are written by a short inline script from signoff/lewisia_zre.common.toml with the generated ``[power]`` table replaced):

.. code-block:: text

   python3 scripts/power_sources.py --pitch 55 build/layout/final.def
   signoff run build/ir_pitch/pitch55.toml --only ir --out build/ir_pitch/out55 -j 2
