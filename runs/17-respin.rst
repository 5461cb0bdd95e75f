17: The metal-only respin of the bank and the top
=================================================

Both respin changes are scripts in ``eco/`` that start from a level's final
database, rewire spare cells that the base placed, route only the nets whose
pins changed, and hand the result to the flow's finishing stage and GDS merge
(``make respin``). The RTL and bench changes are patches that make applies to
a copy under ``build/respin``, which is also synthesized as the reference for
the equivalence check.

Bank: sticky corrected-read flag
--------------------------------

The flag is the base's ``sts_ecc_corr_q`` flop, whose D leaves its tie cell for
five spare gates. Every flop gives its value on QN only, so the gates take the
ways' clean flags, the reset register's assertion and the flag's complement:

.. code-block:: text

   next = !(clean_0 & .. & clean_4 & !flag | in_reset)
        = AOI21(AO22(NOR2(NAND2(clean_0, clean_1), NAND2(clean_2, clean_3)), clean_4), flag_n, in_reset)

The first placement took all five gates from the groups beside the ways'
flags, 30 um from the flag. The flag's QN then drove that wire as well as the
status port, and the port path fell from +43.7 to +13.1 ps:

.. code-block:: text

   5.9   69.7   92.5  271.7 v sts_ecc_corr_q$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
   ...
                        13.1   slack (MET)

The gate that closes the loop now comes from the group nearest the flag, and
the path is back at the base's figure. The change reroutes 15 nets and moves
nothing.

Top: the post's turn
--------------------

The first trial found neither the conflict nor the lookup grant in the base
netlist, because synthesis keeps neither name past reading. With both kept by
synthesis, spare gates put the conflict in front of the lookup grant, whose
fanout runs through the key and set multiplexers of all four banks, and the
layout missed setup:

.. code-block:: text

   808.3 ^ _10709_/Y (INVx1_ASAP7_75t_SL)                 conflict
   829.3 v spare_3_nand2x1_1/Y (NAND2x1_ASAP7_75t_R)
   883.6 v spare_0_ao22x1_9/Y (AO22x1_ASAP7_75t_R)        lookup grant
  1553.7 ^ u_lookup_ingress.head_valid$_SDFFE_PP0P_/D
        -213.9   slack (VIOLATED)

The base now carries the turn register, held low, which already gates the
lookup grant on a conflict, and keeps the conflict as a net of its own
(``26e3675``). The base's timing then covers the path, and the respin only
builds the four-bit loss count: three spare flops for its low bits, the turn
register as its top bit, and 13 spare gates. The count has no reset, because
either reset closes the ports, and it clears in every cycle without a
conflict. The change reroutes 23 nets.

Results
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Gates, flops
     - Setup, slow (base, respin)
     - Hold, fast (base, respin)
     - XOR below M1
   * - ``tmu_bank``
     - 5, none
     - +23.1, +23.1 ps
     - +6.3, +6.3 ps
     - 0 shapes on 18 layers
   * - ``tmu``
     - 13, 3
     - +31.4, +31.3 ps
     - +6.3, +6.3 ps
     - 0 shapes on 18 layers

The slacks are sign-off's (``--only slack`` on the base, and the respin's
partial runs below), at ``450f61e`` on the base that make builds there, and
the respin top is timed with the respin banks' views. Sign-off's frozen check
counts no cell added, removed, resized or moved, and 15 and 23 nets rerouted,
exactly those that the scripts touched. The finishing stage placed no filler.

The XOR check refused a copy of the base bank in which one spare inverter was
stepped one site east:

.. code-block:: text

   layer 2/0: 10 shapes differ, within (165.402, 49.690) to (165.456, 49.940) um
   FAIL xor: 18 layers below M1 compared, 39 differing shapes

Sign-off, one partial run of each respin configuration (``--only
logic,timing,routing,placement,design,bench,gatesim,goals``), with the bench in
respin mode:

.. code-block:: text

   SIGNOFF PARTIAL tmu_bank_respin (not signed off): 20 passed
   PASS  bench        15 of 15 items passed
   PASS  gatesim      24 of 24 items passed
   SIGNOFF FAIL tmu_respin (not signed off): 19 passed; failed: electrical
   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 33 pins over; worst u_arbiter.op_cfg_resync$_DFF_P_/SE 0.3253 ns (at most 0.32)

The base top fails the same 33 scan enable pins by the same figure, on a net
whose wiring the respin leaves as it was, so the slew miss is the base's.

The frozen check first failed on a held M1 layer, because the router enters
the rewired pins with new vias on M1, so the configurations hold no routing
layer. The counter's spare flops pass the equivalence checks under their own
names. The bank's ``rtl`` check rests 285 of 7296 points, all at the SRAMs'
write data, on random cycles.

Whole sign-off
--------------

The respin was built again from the base databases of run 16, and each respin
configuration had a whole run after the base's levels had passed. The respin
bank's first run failed only its mutant bar, since the patched copy of the RTL
draws other mutants than the base:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed
         fail all: 83.333 % (at least 85), 25 of 30 caught

Four of the five survivors got sharper tests (the ECC and sort cases
``fatal_sets`` and ``bank_slots``, and a wildcard receive behind each corrected
word in ``ecc``). The fifth needs a word with three or more flipped bits,
which no write makes, since the injection flips at most two. The second run
of the bank, and the top's run after it, at ``e9f522d``, whose check of its
levels took the respin bank's run and the base wildcard partition's:

.. code-block:: text

   SIGNOFF PASS tmu_bank_respin: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tmu_respin: 30 passed; not applicable: antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``tmu_bank``, base and respin
     - ``tmu``, base and respin
   * - Setup slack, slow corner
     - +23.1, +23.1 ps
     - +31.4, +31.3 ps
   * - Hold slack, fast corner
     - +6.3, +6.3 ps
     - +6.3, +6.3 ps
   * - Mutants caught, overall
     - 86.7%, 96.7%
     - 86.7%, 86.7%

The project's own checks, run on the respin databases with the base's wildcard
partition (``make respin-checks``), pass all 87 verdicts, with the
same flat slack as the base (setup +11.3 ps, hold +7.1 ps).
