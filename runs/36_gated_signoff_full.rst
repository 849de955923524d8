===============================================================
Run 36: Macro clocks gated, sign-off of release 1.1's outline
===============================================================

The RTL of commit 5c19f2d gates every macro clock pin by its own access, and
commit 713bd86 hangs each gate on its column's tap in place of the hook
buffer (the specification, section 11.1). Release 1.1's outline was laid out
with them, still on the eight-tap trunk, and judged by a whole sign-off::

   make final THREADS=8
   signoff run signoff/catfish_ixm.toml -j 8

Layout
======

Synthesis gives 60,750 cells, 268 more than release 1.2, of them the 16 new
gates. Clock tree synthesis finds the 16 macro clock pins behind their own
gates, and after the chains are tuned the pins lie -9.9 to +12.8 ps from
their target of 233.7 ps, 50 ps ahead of the flops' mean of 283.7 ps. The
two pins of each filter macro hang on one chain and lie 0.1 ps apart. The
flow's own timing at the end gives setup +54.8 ps and hold +14.3 ps.

Sign-off
========

``SIGNOFF FAIL catfish_ixm (not signed off): 28 passed; failed: record``,
in 72 min. Every check passed except the record, which compares with the
figures of release 1.1 (run 24), and which three figures fail because the
change moves them:

.. code-block:: text

   FAIL  record       14 of 17 items passed, 0 s
           fail excepted_endpoints: 13568, recorded as 13524 (within 0.02)
           fail power_mw: 67.195, recorded as 105.97 (within 2.12)
           fail wire_length_um: 9.9024e+05, recorded as 1.0238e+06 (within 2.05e+04)

The power goal of at most 80 mW passed. The figures are listed below against
release 1.1's layout of run 32.

=================================  ==========================  ==========================
Figure                             Release 1.1 (run 32)        Gated, eight taps (run 36)
=================================  ==========================  ==========================
Setup, SS / TT / FF                +39.9 / +187.1 / +247.0 ps  +57.3 / +187.4 / +254.6 ps
Hold, SS / TT / FF                 +37.9 / +22.1 / +12.3 ps    +36.8 / +21.8 / +13.9 ps
Power, workload (estimate)         106.0 mW                    67.2 mW
IR drop VDD / VSS (estimate)       0.71% / 0.59%               0.58% / 0.52%
Cell area                          12,580.5 µm²                12,509.3 µm²
Wire length                        1.024 m                     0.990 m
=================================  ==========================  ==========================

Power
=====

``make power-breakdown`` on this run gives the groups below, against run 35.

================================  ====================  ====================
Group                             Release 1.1 (run 35)  Gated (run 36)
================================  ====================  ====================
Macro clock pins                  43.040 mW             5.218 mW
Other macro pins                  0.141 mW              0.146 mW
Macro leakage                     1.805 mW              1.805 mW
Macro power of the limits         45.000 mW             45.000 mW
Clock network                     6.173 mW              5.429 mW
Registers                         5.303 mW              5.262 mW
Logic                             4.355 mW              4.204 mW
Standard-cell leakage             0.152 mW              0.132 mW
Total (power_mw)                  105.968 mW            67.195 mW
================================  ====================  ====================

The gates save 37.8 mW of macro clocking, close to the 38.0 mW that run 35
gave from the access rates. The clock network comes out 0.74 mW lower with
the tree built anew around the gates, and the chains ahead of the gates still
run on every edge. This layout is the starting point of the further recovery
of run 37.
