MS5: make signoff from a clean clone, release 1.1
=================================================

``make signoff`` ran on commit ``ce70acc`` in a fresh clone with ``build/`` linked to an empty
folder. It rebuilt both levels from the RTL, ran the whole sign-off of each level and of each
level's power-virus ECO, the power and drop runs of the three workloads before and after the ECO,
every own script and the hand-off. The partition (P10), the top (T12) and both ECOs (PE10b,
TE12b) came out as in the working build: their DEFs and hot spot files are equal byte for byte.

PE10b is the partition's ECO with the timing repair of ``ce70acc``: hold is repaired with the
inputs' hold budget 10 ps tighter, as in the base layout's hold stage, and by added buffers only.
It adds 176 hold buffers to PE10's changes (19 straps, 1,198 vias, 8 clock gate copies moved), and
the input ``rst_n``, which missed hold at FF by 0.15 ps in run SPE10, now meets it by 6.3 ps.
TE12b is the top's ECO on PE10b's views; it equals TE12 in its changes (37 clock buffers moved,
57 hold buffers added, 13 resized, 57 straps, 6,780 vias).

The disk filled during the run
------------------------------

Ten steps passed, up to both ECO builds. During the partition ECO's sign-off the file system ran
out of space: scratch folders of earlier runs, an earlier clone's build and the working build
shared it with this run. Sign-off stopped the partition ECO's ``power`` and ``ir`` on a bus error
in the activity simulator's build and its ``mutants`` on 'No space left on device', so that run
failed with three errors; the steps after it failed on write errors or could not start, and the
run ended. No step passed on the full disk: each one after it stopped with an error.

75 GB of scratch runs and the earlier clone's build were removed, and the remaining steps ran in the
same clone with the same commands: the recipe of ``make signoff`` from the partition ECO's
sign-off on, with the steps before it left as they were. The top's ECO step found its outputs up
to date. The step logs of the first attempt were kept beside the clone.

Verdicts
--------

==============================  ================================================  ==========
step                            result                                            time
==============================  ================================================  ==========
partition build and views       P10, 39,680 cells, 53.9%                          147 s
top build                       T12, 37,373 cells                                 431 s
partition sign-off (SP10)       **SIGNOFF PASS**, 27 checks                       1,037 s
top sign-off (ST12)             **SIGNOFF PASS**, 28 checks                       2,021 s
partition virus (SPV10)         49.0 mW; drop 0.47% VDD, 0.58% VSS                865 s
partition four (SPF10)          35.0 mW; drop 0.38% VDD, 0.36% VSS                928 s
partition ECO (PE10b)           8 gate copies moved, 19 straps, 1,198 vias,       97 s
                                176 hold buffers
top virus (STV12)               410.3 mW; top's own cells 1.11% VDD, 1.11% VSS    870 s
top four (STF12)                299.5 mW; top's own cells 1.06%, 1.06%            882 s
top ECO (TE12b)                 37 clock buffers moved, 57 hold buffers, 57       195 s
                                straps, 6,780 vias
*disk full; the run ended*
partition ECO run (SPE10b)      **SIGNOFF PASS**, 28 checks, virus 49.0 mW;       1,229 s
                                drop 0.47% VDD, 0.45% VSS
partition ECO sustained (W)     32.1 mW; drop 0.38% VDD, 0.35% VSS                1,211 s
partition ECO four (F)          35.1 mW; drop 0.38% VDD, 0.36% VSS                1,220 s
top ECO sign-off (STE12b)       **SIGNOFF PASS**, 29 checks, virus 410.6 mW;      2,196 s
                                top's own cells 0.83% VDD, 0.78% VSS
top ECO sustained (W)           276.6 mW; top's own cells 0.97%, 0.97%            1,016 s
top ECO four (F)                299.9 mW; top's own cells 1.06%, 1.06%            999 s
own IR check after the ECO      20 of 20 items on each workload                   54 s
drop maps                       16 maps, base and ECO runs                        50 s
flat timing, ECO layouts        32 of 32 items                                    1,892 s
own checks, base layouts        targets 9 of 9, flat timing 32 of 32, drop 20     1,943 s
                                of 20 on each sustained workload
own checks' self-test           10 of 10 cases as planned                         13 s
floorplan check                 11 of 11 items                                    8 s
scan shift, final netlists      P10 and PE10b 5 of 5, T12 and TE12b 33 of 33      22 s
                                (every chain)
reset X check                   passes                                            1 s
hand-off                        views of the ECO databases, ``build/handoff``     103 s
==============================  ================================================  ==========

(W) and (F) are the runs SPE10bW, SPE10bF, STE12bW and STE12bF.

The clone stands outside the working copy's folder, where the locked limits are not at hand, so
sign-off's lock check had nothing to compare and counted as not applicable in every run;
``signoff lock`` passes in the working copy. The status lines of the four whole runs are in
``runs/signoff/``.

All 28 steps passed. The steps took about 2 h up to the full disk and 1 h 49 min after it (MS3
took 2 h 53 min in one go); the top's whole sign-offs ran alone, every other step beside at most
three others.

Flat timing before and after the ECO
------------------------------------

On sign-off's parasitics of SP10 and ST12 (base) and of SPE10b and STE12b (ECO), every mode at SS
and FF, 32 of 32 items each:

==========================  ==============  ==============  ==============  ==============
figure                      base, SS        base, FF        ECO, SS         ECO, FF
==========================  ==============  ==============  ==============  ==============
setup, func and mbist       +51.4 ps        +239.3 ps       +57.1 ps        +238.7 ps
setup, scan_shift           +138.5 ps       +552.6 ps       +131.8 ps       +550.4 ps
hold, every mode            +26.5 ps        +3.8 ps         +26.2 ps        +2.1 ps
skew across the hierarchy   73.2 ps         53.1 ps         73.2 ps         51.5 ps
top registers, mean clock   473.4 ps        305.4 ps        471.7 ps        304.2 ps
==========================  ==============  ==============  ==============  ==============

Drop per instance
-----------------

The own IR check passed 20 of 20 items on each workload before the ECO (sustained, four
partitions) and after it (all three), with the figures of the README's table; the largest copy
after the ECO is ``u_partition_7`` on VDD with the virus, 1.12% (1.40% at 1.25 times the power).

Release runs
------------

``signoff run --release`` then ran on the same build, one at a time:

* ``signoff/hsr_partition_eco.toml`` (run RSPE10b), at ``ce70acc``: **SIGNOFF PASS**, 29 checks,
  18 min;
* ``signoff/hsr_top_eco.toml`` (run RSTE12b), after the clone was brought to commit ``098a7a4``,
  which adds the records and sets the committed top configurations to the partition powers of
  this run (make signoff writes the same figures into ``build/signoff_configs``): **SIGNOFF
  PASS**, 30 checks, 40 min.

Both compared their figures with the records of this run in ``runs/signoff.csv`` (``record``, 22
and 23 items). Their status lines are in ``runs/signoff/``.

After the release runs
----------------------

The top's DRC with a further seed (``--only drc --seed 1``, run SDT12) ran alone on T12 in the
same build, beside CI only: it passes, without a marker beyond the classes that stock blocks break,
in 27 min. With sign-off's own draw of ST12 it covers 803 of the 2,645 windows (30.4%,
``scripts/drc_windows.py``), 278 of them new in the second draw. Its first attempt had run beside
MS4 and was stopped. The partition's DRC ran with seeds 1 to 4 (run SD10).
