MS3: make signoff from a clean clone, with the IR ECOs
======================================================

``make signoff`` ran on commit ``490dffa`` in a fresh clone with ``build/`` linked to an empty
folder. It rebuilt both levels from the RTL, ran the whole sign-off of each level and of each
level's power-virus ECO, the power and drop runs of the three workloads before and after the ECO,
every own script and the hand-off. Steps that fit in memory together ran side by side (section
Running of the sign-off checks note). The partition's layout (P9) and its ECO (PE9) came out
byte for byte as in the working build, and so did the top (T11) and its ECO (TE11).

Verdicts
--------

==============================  ================================================  ==========
step                            result                                            time
==============================  ================================================  ==========
partition build and views       P9, 40,152 cells, 53.7%                           121 s
top build                       T11, 41,547 cells                                 422 s
partition sign-off (SP9)        **SIGNOFF PASS**, 27 checks                       961 s
top sign-off (ST11)             **SIGNOFF PASS**, 28 checks                       1,973 s
partition virus (SPV9)          51.13 mW; drop 0.56% VDD, 0.62% VSS               754 s
partition four (SPF9)           33.67 mW; drop 0.34% VDD, 0.32% VSS               784 s
partition ECO (PE9)             34 clock buffers moved, 7 M5 and 10 M6 straps     52 s
top virus (STV11)               428.09 mW; top's own cells 1.23%, 1.25%           818 s
top four (STF11)                289.11 mW; top's own cells 1.07%, 1.07%           814 s
top ECO (TE11)                  51 clock buffers moved, 21 hold buffers, 58       173 s
                                straps, 4,301 vias
partition ECO sign-off (SPE9)   **SIGNOFF PASS**, 28 checks, virus 51.17 mW;      1,075 s
                                drop 0.44% VDD, 0.47% VSS
partition ECO sustained         30.73 mW; drop 0.32% VDD, 0.31% VSS               986 s
(SPE9W)
partition ECO four (SPE9F)      33.67 mW; drop 0.34% VDD, 0.32% VSS               985 s
top ECO sign-off (STE11)        **SIGNOFF PASS**, 29 checks, virus 428.43 mW;     2,096 s
                                top's own cells 0.96% VDD, 0.89% VSS
top ECO sustained (STE11W)      265.73 mW; top's own cells 0.89%, 0.83%           753 s
top ECO four (STE11F)           289.17 mW; top's own cells 0.91%, 0.85%           751 s
own IR check after the ECO      20 of 20 items on each workload                   38 s
flat timing, ECO layouts        32 of 32 items                                    1,639 s
own checks, base layouts        targets 9 of 9, flat timing 32 of 32, drop 20     1,677 s
                                of 20 on each sustained workload
drop maps                       16 maps, base and ECO runs                        34 s
own checks' self-test           10 of 10 cases as planned                            10 s
floorplan, scan, reset checks   pass                                              24 s
hand-off                        views of the ECO databases, ``build/handoff``     82 s
==============================  ================================================  ==========

The steps took 2 h 53 min in all, against about four and a half hours one after another. The top's
whole sign-offs ran alone; every other step shared the machine with at most three others.

Nothing in this run was repeated or run by hand. The clone stands outside the working copy's folder, where the
locked limits are not at hand, so sign-off's lock check had nothing to compare and counted as not
applicable in every run; ``signoff lock`` passes in the working copy. The status lines of the four
whole runs are in ``runs/signoff/``.

Worst paths
-----------

Slow corner (SS), setup, and fast corner (FF), hold, mode func, from sign-off's reports. The
asynchronous reset paths are left out; they have more than 370 ps of setup and 16 ps of removal
slack.

==========  =====  ==============================================  ===================================  ========
run         check  start                                           end                                  slack
==========  =====  ==============================================  ===================================  ========
SP9, SPE9   setup  ``u_sort_merge.u_sorter.u_middle.q[264]``       ``u_sort_merge.u_sorter.u_out``      +47.1 ps
                   (sorter, middle stage)                          ``.q[200]``, ``[202]``, ``[203]``    to 47.8
SP9         hold   ``config_timeout[15]``, ``ingress1_data[22]``,  ``timeout[15]``, ``lane_data[70]``,  +3.1 ps
                   ``ingress2_data[13]`` (input ports)             ``lane_data[109]``
SPE9        hold   ``ingress1_data[20]``, ``[22]``, ``[42]``       ``lane_data[68]``, ``[70]``,         +2.7 ps
                   (input ports)                                   ``[90]``                             to 4.0
ST11        setup  ``warp0_ready`` (warp port, input budget)       ``u_egress_skid_0.count_q[3]``,      +16.0 ps
                                                                   ``[0]``, ``[2]`` (egress skid)       to 24.4
ST11        hold   ``u_egress_skid_0.gen_entry[5]``, ``[7]``       ``u_egress_skid_0.gen_entry[6]``     +2.9 ps
                   (skid buffer entries)                           ``.q[1]``, ``[13]``, ``[54]``        to 4.7
STE11       setup  ``warp0_ready``                                 ``u_egress_skid_0.count_q[3]``,      +11.8 ps
                                                                   ``[0]``, ``[2]``                     to 20.2
STE11       hold   ``u_egress_skid_0.gen_entry[4]``, ``[6]``       ``u_egress_skid_0.gen_entry[1]``     +1.9 ps
                                                                   ``.q[38]``, ``[18]``, ``[129]``      to 2.4
==========  =====  ==============================================  ===================================  ========

The top's setup paths run from the warp port's ready input through the egress skid buffer's
count, and lost 4.2 ps to the IR ECO, whose reroute about the new straps in the south channel
took that net. Their input budget is fixed by the specification, so more margin would have to come
from placing the skid count next to the port pins. The hold paths meet by a few picoseconds
between neighbouring skid entries, where the flow's hold repair leaves its margin, and at the
partition's inputs after its hold stage's guard band.

Drop per instance before and after the ECO
------------------------------------------

Worst static drop per rail, in percent of 0.7 V at the run's power, from ``scripts/check_ir.py``.
For a partition copy the figure is the top's drop at its pins plus the partition's own drop on the
same workload, with the top's part alone in brackets. "Before" is the base layouts (P9, T11),
"after" the ECO's (PE9, TE11). Each check passed all 20 items, except the virus before the ECO,
whose partition drop on VSS (0.62%) is over its 0.6% share; that is the ECO's start, and the
``make signoff`` step for it only measures. The limits are 0.6% for the partition, 1.8% for the
top's own cells and at a copy, and 2.4% for a copy with the partition's own. Each figure times
1.25 is the requirements' reading at 1.25 times the power; the largest after the ECO is 1.12% at
``u_partition_3`` on VSS with the virus, 1.40% at 1.25 times.

Sustained workload (runs SP9 and ST11 before, SPE9W and STE11W after), 30.7 mW a partition and
265.7 mW in all:

======================  ================  ================  ================  ================
instance                VDD before        VDD after         VSS before        VSS after       
======================  ================  ================  ================  ================
top's own cells         1.05%             0.89%             1.05%             0.83%           
``u_partition_0``       0.69% (0.37%)     0.69% (0.37%)     0.62% (0.31%)     0.62% (0.31%)   
``u_partition_1``       0.69% (0.36%)     0.69% (0.36%)     0.70% (0.38%)     0.70% (0.39%)   
``u_partition_2``       0.65% (0.33%)     0.65% (0.33%)     0.61% (0.30%)     0.61% (0.30%)   
``u_partition_3``       0.70% (0.38%)     0.70% (0.38%)     0.71% (0.40%)     0.71% (0.40%)   
``u_partition_4``       0.69% (0.37%)     0.69% (0.37%)     0.64% (0.33%)     0.64% (0.33%)   
``u_partition_5``       0.69% (0.37%)     0.69% (0.37%)     0.70% (0.39%)     0.70% (0.39%)   
``u_partition_6``       0.65% (0.33%)     0.65% (0.33%)     0.63% (0.32%)     0.63% (0.32%)   
``u_partition_7``       0.73% (0.41%)     0.73% (0.41%)     0.70% (0.39%)     0.70% (0.39%)   
partition, own          0.32%             0.32%             0.31%             0.31%           
======================  ================  ================  ================  ================

Four partitions busy (SPF9 and STF11 before, SPE9F and STE11F after), 33.7 mW a partition and
289.1 mW in all (289.2 mW after):

======================  ================  ================  ================  ================
instance                VDD before        VDD after         VSS before        VSS after       
======================  ================  ================  ================  ================
top's own cells         1.07%             0.91%             1.07%             0.85%           
``u_partition_0``       0.74% (0.40%)     0.74% (0.40%)     0.66% (0.34%)     0.66% (0.34%)   
``u_partition_1``       0.73% (0.39%)     0.73% (0.39%)     0.74% (0.42%)     0.74% (0.42%)   
``u_partition_2``       0.69% (0.35%)     0.69% (0.35%)     0.65% (0.33%)     0.65% (0.33%)   
``u_partition_3``       0.75% (0.41%)     0.75% (0.41%)     0.75% (0.43%)     0.75% (0.43%)   
``u_partition_4``       0.74% (0.40%)     0.74% (0.40%)     0.68% (0.36%)     0.68% (0.36%)   
``u_partition_5``       0.74% (0.40%)     0.74% (0.40%)     0.74% (0.42%)     0.74% (0.42%)   
``u_partition_6``       0.69% (0.36%)     0.69% (0.36%)     0.66% (0.34%)     0.66% (0.34%)   
``u_partition_7``       0.78% (0.45%)     0.78% (0.45%)     0.74% (0.42%)     0.74% (0.42%)   
partition, own          0.34%             0.34%             0.32%             0.32%           
======================  ================  ================  ================  ================

Power virus (SPV9 and STV11 before, SPE9 and STE11 after), 51.1 mW a partition and 428.1 mW in all
before, 51.2 and 428.4 mW after:

======================  ================  ================  ================  ================
instance                VDD before        VDD after         VSS before        VSS after       
======================  ================  ================  ================  ================
top's own cells         1.23%             0.96%             1.25%             0.89%           
``u_partition_0``       1.17% (0.60%)     1.04% (0.60%)     1.13% (0.50%)     0.97% (0.50%)   
``u_partition_1``       1.14% (0.58%)     1.01% (0.58%)     1.23% (0.61%)     1.08% (0.61%)   
``u_partition_2``       1.08% (0.52%)     0.95% (0.52%)     1.10% (0.48%)     0.95% (0.48%)   
``u_partition_3``       1.18% (0.62%)     1.06% (0.62%)     1.27% (0.65%)     1.12% (0.65%)   
``u_partition_4``       1.17% (0.61%)     1.04% (0.61%)     1.17% (0.54%)     1.01% (0.54%)   
``u_partition_5``       1.17% (0.60%)     1.04% (0.60%)     1.25% (0.63%)     1.10% (0.63%)   
``u_partition_6``       1.10% (0.54%)     0.97% (0.54%)     1.14% (0.52%)     0.99% (0.52%)   
``u_partition_7``       1.24% (0.67%)     1.11% (0.67%)     1.26% (0.64%)     1.11% (0.64%)   
partition, own          0.56%             0.44%             0.62%             0.47%           
======================  ================  ================  ================  ================

The ECO's straps lie in the top's spine and centre channels and in the partition over its gated
roots, so the top's own cells gain on every workload (1.05% to 0.89% on the sustained workload's
VDD), and the copies, fed by M7 straps over the partitions that the ECO leaves alone, move only by
their partition's own drop. The virus before the ECO is computed here from runs SPV9 and STV11 with
the same script; ``make signoff`` does not judge it. The base levels were built by this run, and
the virus figures before the ECO equal those of runs SPV9 and STV10 in record TE1 to 0.01%.

Flat timing after the ECO
-------------------------

On sign-off's parasitics of SPE9 and STE11, every mode at SS and FF, 32 of 32 items:

==========================  ==============  ==============  ==============  ==============
figure                      base, SS        base, FF        ECO, SS         ECO, FF
==========================  ==============  ==============  ==============  ==============
setup, func and mbist       +38.2 ps        +227.6 ps       +33.2 ps        +226.8 ps
setup, scan_shift           +160.3 ps       +543.5 ps       +156.8 ps       +541.5 ps
hold, every mode            +15.8 ps        +2.9 ps         +13.6 ps        +1.9 ps
skew across the hierarchy   63.8 ps         53.2 ps         63.4 ps         54.4 ps
top registers, mean clock   480.2 ps        319.5 ps        478.9 ps        318.3 ps
==========================  ==============  ==============  ==============  ==============

On T10 the flat check had missed hold at FF by 8.6 ps at the hit inputs (record T11). The worst
hold path at FF is now between the egress skid buffer's entries, as in the top's own sign-off.

Not run
-------

* The release runs came after this run, on the same build with the clone brought to commit
  ``e3d1e14`` (documents and the hand-off's choice of parasitics only): ``signoff run --release``
  gave SIGNOFF PASS on ``signoff/hsr_partition_eco.toml`` (run RSPE9, 29 checks, 17 min) and on
  ``signoff/hsr_top_eco.toml`` (run RSTE11, 30 checks, 33 min). The hand-off was built again at
  that commit and now copies sign-off's parasitics of the ECO runs; in this run it had extracted
  them itself.
* The virus drop before the ECO is not a step of ``make signoff``.

