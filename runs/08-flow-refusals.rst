08: Broken inputs stop the bank's flow
======================================

CI runs the bank's flow through placement and must fail on an unconstrained
endpoint, a constraint that matches nothing, an illegal macro and an unconnected
supply pin. Before this change the flow stopped on a floating supply pin at the
floorplan and on the refusals of the macro placement command, but not on the
rest. An object that the constraints did not find left a warning in the log,
and the flow went on without that constraint.

Fix
---

The flow now reads the constraints through a capture and stops on any object
that was not found. It runs ``check_setup`` on the netlist before the floorplan
and again once the scan chains are stitched, since an unstitched scan input
counts as an unconstrained endpoint. Macros are checked after they are placed
and again after legalizing. Each must be fixed, inside the core, on the
manufacturing grid, clear of the others, turned only as its LEF allows and with
its signal pins on the level's tracks. Supply pins are checked after the grid
is built and again after placement, following a ``global_connect`` for the
spares and repair buffers.

The partitions' abstracts state no symmetry, so the new macro check refused the
top's mirrored banks at first. The top's floorplan now allows both flips of
``tmu_bank``, whose sides are whole track pitches.

Each broken input was run once through ``make place-tmu_bank`` in a scratch
build folder. Every run stopped at the floorplan with make's exit code 2:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Broken input
     - Message
   * - Output delays on ``cand_*`` only
     - ``constraints: There are 6 output ports missing set_output_delay.
       There are 6 unconstrained endpoints. (listed above)``
   * - A path exception on a port, a pin and a register that do not exist
     - ``constraints: 3 objects in .../unmatched.sdc match nothing:
       [WARNING STA-0366] port 'op_nothing*' not found. [WARNING STA-0363]
       pin 'no_such_cell/D' not found. [WARNING STA-0349] instance
       'no_such_reg*' not found.``
   * - Way columns set narrower than nothing, so that the SRAMs overlap
     - ``[ERROR MPL-0041] Couldn't place gen_way\[1\].u_sram.u_ram. Found
       overlap with other macros: gen_way\[0\].u_sram.u_ram.``
   * - An SRAM view whose supply pin is named ``VDDARRAY``
     - ``supply: 5 supply pins are unconnected, such as
       {gen_way\[0\].u_sram.u_ram/VDDARRAY} ...``

The macro placement command refused the overlap itself. The macro check was
tried on a placed bank with one SRAM moved by hand 20 um west and half a track
down, and stopped with
``gen_way\[0\].u_sram.u_ram overlaps gen_way\[1\].u_sram.u_ram;
gen_way\[1\].u_sram.u_ram is not fixed; gen_way\[1\].u_sram.u_ram has 266
signal pins off the tracks``.

The correct inputs pass every check on all three levels, and their results
are those of run 07. The bank's synthesis took 18 s and its floorplan,
placement and floorplan check 23 s on 4 threads.
