Earlier ECOs
============

These are the layout ECO scripts of earlier releases. The current flow
meets what they mended in its own stages, so neither the build nor CI
reads this folder. Each file is a byte-for-byte copy of the stage script
at the commit of its release, and it runs only in that commit's flow,
because it reads that flow's stage variables and databases.

.. list-table::
   :header-rows: 1

   * - File
     - ECO
     - Runs at
     - As
   * - ``partition_boundary_drivers.tcl``
     - a buffer beside each output port of the routed partition that
       breaks the boundary-driver rule
     - release 1.5, a32d519
     - ``flow/partition/eco.tcl``, the partition's ``eco`` stage
       (``build/tfm_partition/eco.def``)
   * - ``top_supply_entry.tcl``
     - the supply taps from the die edge to the ring on the routed top
     - release 1.6, 4bb47d9
     - ``flow/top/eco_supply.tcl``, the top's ``eco_supply`` stage
       (``build/tfm_top/eco_supply.def``)

Release 1.7 retired both stages: the partition's placement stage buffers
its outputs at the ports and the final stage checks the rule (7fac01c), and the top's grid stage draws the
supply entry (9d528c4).
