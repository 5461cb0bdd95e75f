04: Supply pins on the rails
============================

The floorplan check failed on every level the first time it ran:

.. code-block:: text

   FAIL power-pins: supply pins on M6 M2 M1, the target is M6
   FAIL power-pins: supply pins on M7 M6 M2 M1, the target is M7

The grid generator made a pin of every M1 and M2 rail end at the die edge as
well as of the top-layer straps. A partition would then offer supply pins that
the top has no wire for.

Cause and fix
-------------

The grid is now built without pins, and pins are added on the straps of the
top supply layer only (M6 in the partitions, M7 at the top). All checks then
passed on every level:

.. code-block:: text

   tmu_bank  check_floorplan: all 17 checks passed
   tmu_wild  check_floorplan: all 17 checks passed
   tmu       check_floorplan: all 19 checks passed

A first attempt removed the extra pins afterwards. It took each pin with all
its shapes, left the partitions without supply pins, and the top's grid stopped
with PDN-0233.
