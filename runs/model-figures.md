# Model figures

Run of `make figures` on commit c32a09f, 100,000 events per occupancy model,
Verilator build of `model/model_figures.v`. Each run took 25 to 39 s. The
figures of the first two models are unchanged from the earlier run on 7acc63d.

## Occupancy models

Every model draws each of the 255 slots of an event as a cell with probability
*p*, in a bin drawn uniformly from the 288, with raw energy 1 to 511 at unit
calibration. In a fraction of events a hot cluster then replaces the
background on slots drawn without repeat, so the cell count stays that of the
background draw. The generator is xorshift32 (13, 17, 5) with seed 2545f491.

| Model        | p    | Hot events | Cluster | Cluster shape                                |
|--------------|------|------------|---------|----------------------------------------------|
| half         | 0.5  | 10 %       | 40      | 3 by 3 bin window placed uniformly           |
| light        | 0.3  | 10 %       | 40      | 3 by 3 bin window                            |
| full         | 1.0  | 10 %       | 40      | 3 by 3 bin window (255 cells in every event) |
| hot bank     | 0.3  | 10 %       | 48      | the 18 bins of one bank drawn uniformly      |
| full, hot bank | 1.0 | 100 %     | 60      | the 18 bins of one bank                      |

A bank holds every fourth r/z row and phi column, so a hot bank spreads its
cluster over 6 by 3 bins.

## Figures

| Figure                           | half    | light   | full    | hot bank | full, hot bank |
|----------------------------------|---------|---------|---------|----------|----------------|
| Mean cells per event             | 129.49  | 79.33   | 255.00  | 79.90    | 255.00         |
| Fraction of events truncated     | 0.9998  | 0.0186  | 1.0000  | 0.0140   | 1.0000         |
| Truncation efficiency            | 0.7772  | 0.9989  | 0.3936  | 0.9992   | 0.4580         |
| Overflow drops per event         | 0.0000  | 0.0000  | 0.0000  | 1.5992   | 36.1985        |
| Fraction of events with overflow | 0.0000  | 0.0000  | 0.0000  | 0.1007   | 1.0000         |
| Fraction of cells dropped        | 0       | 0       | 0       | 0.0200   | 0.1420         |
| Mean kept cells                  | 128.34  | 78.28   | 252.90  | 78.18    | 217.43         |
| Maximum kept cells               | 162     | 121     | 255     | 120      | 231            |
| Mean cells sent                  | 99.75   | 78.19   | 99.55   | 78.12    | 99.58          |

Truncation efficiency is the ratio of cells sent to cells that would be kept
without truncation. Above half occupancy almost every event carries more than
the 100 cells that the output format holds, so truncation is the normal case.

A uniform bin draw never fills a bank, even at 255 cells (16 per bank on
average), and a 3 by 3 window touches nine banks. Drops come only from a
cluster inside one bank: with 48 cluster cells in 10 % of light events, 10.1 %
of events overflow and 2.0 % of all cells are dropped; with 60 cluster cells
at full occupancy, every event drops about 36 cells, the cluster's excess over
the bank's 36 accepted cells. The directed cases `saturated_bank`,
`crc_fail_saturated` and `back_to_back_boundary` exercise the same rule in
the RTL word for word.

The smoke check of `make model-check` runs 300 events of the full hot-bank
model under both simulators, compares the two reports and requires every event
to overflow. It was seen to fail with the window shape (overflow fraction 0).
The p = 0.5 run of the earlier commit took 53 min 40 s under Icarus and printed
the same figures as Verilator.
