Visaginas-FRX
=============

.. toctree::
   :maxdepth: 2

   specification
   interface
   eco
   integration
   design_review
