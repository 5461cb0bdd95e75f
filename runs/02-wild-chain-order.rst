02: Wildcard scan chains ending far from their port
===================================================

The first placement of the wildcard partition missed by 91 ps on a scan output
in the functional mode:

.. code-block:: text

   Endpoint                               Delay   Delay   Slack
   scan_out[1] (output)                  178.34  269.40  -91.06 (VIOLATED)
   scan_out[0] (output)                  178.34  185.43   -7.09 (VIOLATED)

   lookup_q[2][46]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)   87.6
   load_slew2464/Y (BUFx3_ASAP7_75t_R)               85.0
   scan_out[1] (out)                                 96.8

A chain's last flop drives its scan output in every mode, and the partition
budget leaves 20% of the period for it. The chains were split north and south
and swept in rows away from their ports on the south edge, so the north chain
ended about 80 um from its pin.

Cause and fix
-------------

Chains that share a clock are now split into strips side by side along the
edge that holds their ports, and each chain takes every other band of rows on
its way out and the rest on its way back. It starts and ends within one band of
its pins.

.. list-table::
   :header-rows: 1

   * - Chain order
     - WNS (ps)
     - TNS (ps)
     - Worst endpoint
   * - rows swept away from the port
     - -91.1
     - -98.2
     - scan_out[1]
   * - out and back in alternate bands
     - -6.7
     - -16.9
     - u_list.gen_entry[0].entry_q[3]

Both runs had electrical repair only; timing repair came in run 03. The chain
lengths were 5,163 and 5,162 flops in both.
