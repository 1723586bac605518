Maltese-C2C
===========

Maltese-C2C is a CHI chip-to-chip request bridge with protocol retry, in
ASAP7. It sends mesh requests speculatively over a 512-bit die-to-die
stream and reissues them from its own store when the far side grants a
credit.

.. toctree::
   :maxdepth: 2

   specification
   interface
   integration
   design_review
