MS4: make signoff from a clean clone, stopped by a shortage of memory
=====================================================================

``make signoff`` ran on commit ``f6dd30d`` in a fresh clone with ``build/`` linked to an empty
folder. It rebuilt P10 and T12 and their ECOs, and every database and hot spot file came out as in
the working build (the ECOs' hot spot windows and moved cells compared equal). Ten steps passed:

==============================  ================================================  ==========
step                            result                                            time
==============================  ================================================  ==========
partition build and views       P10, 39,680 cells, 53.9%                          125 s
top build                       T12, 37,373 cells                                 393 s
partition sign-off (SP10)       **SIGNOFF PASS**, 27 checks                       961 s
top sign-off (ST12)             **SIGNOFF PASS**, 28 checks                       2,186 s
partition virus (SPV10)         49.0 mW; drop 0.47% VDD, 0.58% VSS                747 s
partition four (SPF10)          35.0 mW; drop 0.38% VDD, 0.36% VSS                778 s
partition ECO (PE10)            8 clock gate copies moved, 19 straps, 1,198 vias  66 s
top virus (STV12)               410.3 mW; top's own cells 1.11% VDD, 1.11% VSS    780 s
top four (STF12)                299.5 mW; top's own cells 1.06% VDD, 1.06% VSS    783 s
top ECO (TE12)                  37 clock buffers moved, 57 straps, 6,780 vias     394 s
==============================  ================================================  ==========

While the partition ECO's sign-off, its sustained and four-partition runs and the top ECO's build
ran side by side, a DRC run of the top (seed 1) was started in the working build. The machine ran
out of memory and the kernel killed the partition ECO's sign-off (389 s in, after its coverage
check). The run could no longer pass whole, and it was stopped. The DRC run was stopped too; it
ran alone later as SDT12 (record MS5).

What followed in the working build
----------------------------------

The working build holds the same layouts, so the remaining steps ran there, one or two at a time.
Their results stand in runs/README.rst under their own names:

* the partition ECO's whole sign-off (SPE10), which fails ``slack``: hold at FF from ``rst_n`` to
  ``reset_done`` is -0.15 ps, where the base layout has +1.3 ps; everything else passes, the
  frozen table included, and the virus drop falls to 0.47% VDD and 0.45% VSS;
* its sustained and four-partition runs (SPE10W, SPE10F);
* the own checks on the base layouts (layout targets, drop of the sustained and four-partition
  workloads); the flat timing of that first run lost its slow functional scene to the same
  shortage of memory and was run again;
* the partition's DRC with seeds 1 to 4 (SD10), all clean, 136 of the 280 windows drawn with
  SP10's draw.

The sign-off records of SP10 and ST12 in ``runs/signoff.csv`` are the clone's (``--record``).

Results of the runs in the working build:

* SPE10, the partition ECO with the virus's activity: 28 checks pass, ``slack`` fails (hold
  -0.15 ps at FF, ``rst_n`` to ``reset_done``); setup +57.9 ps, virus power 49.0 mW, drop 0.47%
  VDD and 0.45% VSS (0.47% and 0.58% before the ECO), mean clock arrival 179.8 ps at SS.
* STE12, the top ECO with the virus's activity: 29 checks pass, ``levels`` fails on SPE10's
  verdict; setup +55.1 ps, hold +2.1 ps, 410.6 mW, the top's own cells 0.83% VDD and 0.78% VSS
  (1.11% and 1.11% before), mean clock arrival 471.7 ps at SS; frozen: 57 cells added, 13 resized,
  38 moved, all allowed.
* The own IR check passes 20 of 20 items on each of the three workloads after the ECO; the worst
  copy with the partition's own is 1.12% (VDD, virus, ``u_partition_7``), 1.40% at 1.25 times
  the power.
* Flat timing on P10 and T12 passes 32 of 32 items: setup +51.4 ps (func, mbist) and +138.5 ps
  (scan_shift) at SS, hold +26.5 ps at SS and +3.8 ps at FF, skew across the hierarchy 73.2 ps at
  SS and 53.1 ps at FF over 107,703 registers. Flat timing on the ECO layouts was not run.
* The scan shift check passes on the final netlists of P10, T12, PE10 and TE12 (every chain).

Not run for release 1.1: the remaining steps of ``make signoff`` in a clean clone, flat timing on the ECO layouts, the top's DRC with a further seed, the hand-off
and the release runs.
