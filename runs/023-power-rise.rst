023 Power rise from release 1.1.1 to 1.2
=========================================

The block reads 74.28 mW on the workload in release 1.2 against 72.58 mW in
release 1.1.1, a rise of 1.70 mW (2.3%). Almost all of it comes from the
spare flops and the clock tree that feeds them. The partition gives 0.332 mW
a copy, so 1.326 mW for the four (78%), and the top's own logic gives 0.377
mW (22%).

Every figure below is the sign-off's ``power`` check in mode func at the
typical corner (typ_1p20V_25C), with the same workload run
(``test=workload``, 696,058 ns, identical vectors in both releases) and
activity on 100% of the pins. The groups were formed by summing each run's
``power/instances.tsv``. Clock and register membership comes from the
check's own ``GROUP`` lines in ``power/clocks.log``, ties and hold buffers by
master, and spares by the ``spare_`` prefix. Each level's sums equal the
check's ``power_mw``, ``clock_power_mw``, ``sequential_power_mw`` and
``combinational_power_mw`` to 0.1 uW.

Figures
-------

Power in mW. The block is four partitions and the top.

=====================  ======  ======  =======  ======  ======  =======  =======
Group                  Partition, one copy      Top, own logic           Block
---------------------  -----------------------  -----------------------  -------
\                      1.1.1   1.2     Change   1.1.1   1.2     Change   Change
=====================  ======  ======  =======  ======  ======  =======  =======
clock network          2.602   2.708   +0.105   1.974   2.168   +0.194   +0.616
spare flops            0       0.155   +0.155   0       0.163   +0.163   +0.783
registers              8.250   8.346   +0.096   3.166   3.157   -0.009   +0.375
hold buffers           0.095   0.104   +0.008   0.007   0.008   +0.001   +0.036
other combinational    3.342   3.309   -0.033   1.037   1.064   +0.027   -0.106
ties                   0.0003  0.0000  -0.0002  0.0002  0.0000  -0.0002  -0.001
spare gates            0       0.0001  +0.0001  0       0.0001  +0.0001  +0.0004
SRAM macros            2.309   2.309   +0.0001  n/a     n/a     n/a      +0.0004
total                  16.599  16.931  +0.332   6.184   6.561   +0.377   +1.703
=====================  ======  ======  =======  ======  ======  =======  =======

The clock network is the tree's buffers and the clock gates (48 in a
partition, 75 in the top, unchanged). Its buffers split by the rate at their
input:

=========================  ===============  ===============  ===============  ===============
Clock buffers              Partition 1.1.1  Partition 1.2    Top 1.1.1        Top 1.2
=========================  ===============  ===============  ===============  ===============
free-running, count / mW   225 / 2.194      271 / 2.265      112 / 1.250      130 / 1.407
gated, count / mW          433 / 0.331      413 / 0.365      537 / 0.600      549 / 0.637
free-running clock pins    1,278            1,319            354              398
wire of their nets (pF)    14.62            15.10            19.74            20.63
=========================  ===============  ===============  ===============  ===============

Causes
------

Spare flops, 0.783 mW. Each spare group holds one sg13g2_sdfrbpq_1, a
clock-tree sink from the start, and its clock pin sits on the free-running
clock. The workload toggles it at the full 85 MHz although D is tied low, so
every spare flop costs about 3.7 uW of internal power (41 in each partition,
44 in the top). A functional register of the partition averages 2.0 uW,
because about two thirds of them sit behind clock gates.

Clock tree, 0.616 mW. The free-running branch grew from 225 to 271 buffers in
the partition (+0.071 mW) and from 112 to 130 at the top (+0.157 mW), while
its sinks grew by exactly the spare flops. The spares stand on a fixed grid
across the whole cell region, away from the other free-running sinks, so the
tree needs more buffers and wire to reach them. In 1.2 the spare clock pins
hang on 38 leaf nets in the partition and 27 in the top, 7 of which carry
spares alone. The gated branches, whose sinks did not change, rose by 0.034
and 0.037 mW with the new placement. The top's H-tree, tap and balance
buffers fell from 0.262 to 0.244 mW with the shorter die.

Registers, 0.375 mW, all of it in the partition. Their internal power did
not change, but switching power on their output nets rose from 0.854 to
0.954 mW a copy, because those nets carry 84.1 pF of wire against 73.3 pF.
Their half-perimeter grew from 446 to 492 mm. Without the scan input it grew
from 391 to 418 mm, and the scan hops between chain neighbours grew from 119
to 138 mm (34 to 39 um on average), of which the hops to and from spare
flops are only 3.8 mm. The largest rises are the chain output registers
(``sp_out_data``, 1.9 to 4.1 pF), the banks (28.6 to 31.0 pF) and the LMS
update (14.3 to 15.6 pF). This is the 1.2 placement as a whole. The outline
is 7 rows shorter, the spare grid is fixed before placement and most ties
are gone. The partition's wire length rose from 1.409 to 1.452 m. Which of
these moved the registers was not separated.

Combinational cells, -0.071 mW. Other combinational logic fell by 0.033 mW
a partition (121.4 to 118.8 pF of wire) and rose by 0.027 mW at the top,
where DATACOUNT is now synthesized with the rest of the logic rather than
patched in. Hold buffers went from 485 to 523 a partition.

Ties and spare gates, about 0 mW. A tie cell never switches, so 4,443 ties
leaked 0.3 uW a partition and 760 leak 0.05 uW. The shared ties saved area,
not power. The spare gates have tied inputs and add 0.1 uW of leakage at each
level. The SRAMs read the same 2.309 mW a partition.

Runs
----

Release 1.2 was not run again. Its figures are the release run of 9a1dbb3
(run 021), read from that build's ``signoff/ric_part`` and ``signoff/ric_top``
folders (``power_mw`` 16.9306 and 74.2835, the top counting each partition
at 16.9306 mW of its own run).

Release 1.1.1 was built on a clean clone of 22d4c86 with its own build
folder::

    make views-part
    make views-top
    make eco-views eco-report
    make eco-source
    signoff run signoff/ric_part.toml --only power --out build/signoff/ric_part_power -j 4
    signoff run signoff/ric_top_datacount.toml --only power --out build/signoff/ric_top_datacount_power -j 4
    signoff run signoff/ric_top.toml --only power --out build/signoff/ric_top_power -j 4

Each power check passed 3 of 3 items::

    figures: power_mw=16.599        (ric_part)
    figures: power_mw=6.1841        (ric_top_datacount, partitions at 0)
    figures: power_mw=6.1437        (ric_top, the 1.0 start, partitions at 0)

A ``--only power`` report does not list the partition's GDS among its
inputs, so the top's run cannot match it and counts each partition copy at 0
mW (its note says so). The 1.1.1 block is therefore 6.1841 + 4 x 16.5991 =
72.580 mW, formed the way the whole run forms it, and equal to run 019. The
DATACOUNT ECO itself adds 0.040 mW to the 1.0 top (6.1437 to 6.1841). The
partition's flow ran with 4 threads where its settings say 6. Its power
equals the recorded 16.5991 mW, and the start top's block figure the
recorded 72.54 mW.

Not checked
-----------

* Glitch power, since the activity comes from a simulation without cell
  delays. Other corners and mode shift were not measured.
* The layout tool's own ``report_power`` was not run. The grouping uses the
  sign-off's per-instance table instead, which carries the same activity.
* The share of the clock tree's growth that the spare flops cause is inferred
  from the sink and buffer counts. No layout without spare flops, or at the
  1.0 outline with the 1.2 netlist, was built to isolate it.
* The rebuilt 1.1.1 layouts were not compared with release 1.1.1's by hash,
  since those builds are not kept. Only the recorded figures were compared.
* ``runs/signoff.csv`` at 22d4c86 gives ``ric_top_datacount,power_mw`` as
  72.54, the start top's figure, while the ECO'd top measures 72.58 mW as
  run 019 states.
