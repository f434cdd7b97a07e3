.. ===========================================================================
.. index.rst : contents of the skeq documents
.. ===========================================================================

=================
Nouakchott-SKEQ
=================

Nouakchott-SKEQ is the time-interleaved ADC skew equalizer for one channel
of a 400G coherent receiver, built in ASAP7 at 1.0 GHz and 750 MHz. Its
documents are listed below.

.. toctree::
   :maxdepth: 2

   interface
   specification
   constraints
   integration
   design_review
   release_1_3
   release_1_2
   release_1_1
   release
