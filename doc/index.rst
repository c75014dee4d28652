Manduria-GCE
============

Manduria-GCE is the grouped 3-D convolution engine with channel shuffle of
the video-classification NPU, built on ASAP7 from twelve hardened group
tiles and a top level of shuffle and control.

.. toctree::
   :maxdepth: 2

   plan
   interface
   design_review
   integration
