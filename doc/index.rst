Timberline-TFM
==============

Timberline-TFM is a ray-traced total focusing engine for ultrasonic weld
imaging, built in IHP SG13G2 at 100 MHz. The chapters below are best read in
this order.

.. toctree::
   :maxdepth: 2

   specification
   interface
   clocking
   floorplan
   verification
   design_review
   plan_1_7
   integration
