Thimbleweed-IMB
===============

Thimbleweed-IMB is the interference burst detector and tapered blanker of a 16-channel imaging radar
SoC, in IHP SG13G2 at 160 MHz. It takes four sample lanes from the decimation filters, finds bursts on
each channel against a median-scaled threshold, and hands the lanes to the range FFT with every burst
blanked by a raised-cosine taper, exactly 800 cycles after each sample entered.

Start with *Design plan* for the architecture, then *Interface* for what you see at the ports and
registers. *Integration notes* are for the SoC team, and *Port budgets* splits the timing between the
two levels. *Verification plan* lists the tests, and *Design review* keeps the cases that the plan
was checked against.

.. toctree::
   :maxdepth: 2

   plan
   interface
   integration
   budgets
   floorplan
   testplan
   design_review
