Kediri-DCE
==========

Kediri-DCE is the tape-drive compression engine and dataset staging buffer of the controller, built in IHP SG13G2 at 120 MHz.

.. toctree::
   :maxdepth: 2

   spec
   interface
   integration
   design_review
