KAVIENG-ISL link layer
======================

``isl_link`` is the link layer of one x16 inter-socket coherent link in ASAP7.

.. toctree::
   :maxdepth: 1

   plan
   interface
   integration
   design_review
   test_plan
   model_check
