Salinas-HJE
===========

Salinas-HJE is a hash-join engine for one build partition of up to 2,048 tuples, built flat in ASAP7 at 1.0 GHz. It
takes the build side twice and the probe side on a 256-bit AXI4-Stream and sends one beat per match on a 128-bit
AXI4-Stream.

.. toctree::
   :maxdepth: 2

   specification
   interface
   design_review
   integration
