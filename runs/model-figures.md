# Model figures

Run of `make figures` on commit 7acc63d, 100,000 events per occupancy, Verilator
build of `model/model_figures.v`. Each run took 33 to 38 s.

The occupancy model: each of the 255 slots holds a cell with probability *p*,
in a bin drawn uniformly from the 288, with raw energy 1 to 511 at unit
calibration. In 10 percent of events a hot cluster of 40 cells lands in a 3 by 3
bin window placed uniformly, on slots drawn without repeat. The generator is
xorshift32 (13, 17, 5) with seed 2545f491.

| Figure                         | p = 0.5  | p = 0.3 |
|--------------------------------|----------|---------|
| Events with a cluster          | 9,856    | 10,068  |
| Mean cells per event           | 129.49   | 79.33   |
| Fraction of events truncated   | 0.9998   | 0.0186  |
| Truncation efficiency          | 0.7772   | 0.9989  |
| Overflow drops per event       | 0.0000   | 0.0000  |
| Fraction of events with overflow | 0.0000 | 0.0000  |
| Mean kept cells                | 128.34   | 78.28   |
| Maximum kept cells             | 162      | 121     |
| Mean cells sent                | 99.75    | 78.19   |

Truncation efficiency is the ratio of cells sent to cells that would be kept
without truncation. At half occupancy almost every event carries more than the
100 cells that the output format holds, so truncation is the normal case.

A 3 by 3 cluster touches nine different banks, so neither occupancy reaches the
36 accepted cells of a bank. Overflow is exercised by the directed cases
(`saturated_bank`, `crc_fail_saturated`, `back_to_back_boundary`). In
`crc_fail_saturated`, bank 3 counts 30 CRC skips and 6 overflow drops, so six
good cells are lost behind the failing link, as the specification's link
verdict rule says.

The same p = 0.5 run under Icarus took 53 min 40 s and printed identical
figures.
