P5: no signal routing on M1 in the partition
============================================

With P4 the partition's whole sign-off passed 26 checks and failed one, ``drc``::

    FAIL  drc          3 of 4 items passed
            fail rule/V0.M1.AUX.3: 2 of 'V0 must exactly be the same width as M1 along the direction
            perpendicular to the M1 length' at (133.51, 40.63) in hsr_partition, (130.76, 25.79) in
            hsr_partition; stock blocks have none

An earlier run had one such marker, at (37.18, 33.62) on a pin of an ``OAI22x1``.

Diagnosis
---------

Each marker sits on a cell pin where the router had laid M1: its patches over the pin widen M1
across the cell's own V0, which the deck requires to match M1's width. The partition flow allowed
signal routing from M1 up, where the kit's stock flow starts at M2 and leaves M1 to the cells.

Fix
---

Signal routing from M2 to M6; M1 keeps the cell pins and the rails, as at the top.

Figures
-------

=====================================  ==================  ==================
item                                   P4                  P5
=====================================  ==================  ==================
V0.M1.AUX.3 markers in 56 windows      2                   0 (two draws of windows)
router violations                      0                   0
setup WNS at SS, after routing         +36.8 ps            +60.8 ps
hold WNS at FF, after routing          +7.4 ps             +9.0 ps
utilization                            54.3%               54.2%
=====================================  ==================  ==================

The deck checks 56 of the partition's 280 windows in a run; P5 was checked on two different draws.
