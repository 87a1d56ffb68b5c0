Hamamelis-CDR
=============

Hamamelis-CDR is a four-channel clock-recovering compare block for a
serial-device tester, built in IHP SG13G2 as the top ``cdr_top`` with four copies
of the channel partition ``cdr_chan``.

.. toctree::
   :maxdepth: 2

   plan
   interface
   loop
   align
   top
   testplan
   integration
   design_review
