Partition placement and its height
==================================

The first placement used an outline sized from the synthesized cell area at
``CORDIC_STAGES`` = 12: 1,650.24 um by 907.20 um, 52.8% utilization at the
floorplan (standard-cell area over core area less SRAM area). Placement met
timing with 0.577 ns to spare, but the floorplan check failed:

.. code-block:: text

   FAIL utilization      64.2% of 600511 um2 free core (target 53 +- 2)

Scan flops (49 to 64 um2 against the plain flop) and the buffers of placement
repair add about 21% to the synthesized area. The 53% target binds the placed
design, so the height was derived again from the placed cell area at 10
stages: 372,917 um2 / 0.53 + 841,326 um2 = 1,544,943 um2 of core, which is
948 um of core height, rounded up to 251 rows of 3.78 um. The die is now
1,650.24 um by 971.46 um.

.. list-table::
   :header-rows: 1

   * - Run
     - Die height (um)
     - Stages
     - Placed utilization
     - Worst setup slack (ns)
   * - place-1
     - 907.20
     - 12
     - 64.2%
     - +0.577
   * - place-2
     - 971.46
     - 10
     - 52.9%
     - +0.304

The worst placed paths of place-2 are the reset recovery checks into the far
SRAM read-data registers (+0.304 ns), and then the solver's CORDIC stages, two
dependent 20-bit add-subtracts in one cycle. Every item of the floorplan check
passes on place-2.
