First synthesis
===============

The first synthesis of the full RTL, with every unit and all ten macros at
full size and four lanes, gave 52,630 cells and 9,580 flops at the slow
corner, against the plan's estimate of about 33,000 cells and 6,000 flops.

=========================  ======  =====  ==============
unit                       cells   flops  plan estimate
=========================  ======  =====  ==============
predictor X                8,211   1,141  5,000
predictor Y                8,250   1,141  5,000
lanes, four                21,568  2,938  14,000
lane settings              8,040   2,914  (in 3,000 for
                                          SPI and regs)
word composition           1,988   145    4,000 with
shot buffers               1,449   399    the shot stage
grid store                 723     303    2,000 with rx,
rx link                    737     256    clocks and pads
clocks and resets          16      9
SPI target                 545     149    3,000 with the
register file              738     168    register file
transmit flops             17      17
pads and shared            348     0
total                      52,630  9,580  33,000
=========================  ======  =====  ==============

Cause
-----

* The double-buffered lane settings hold 2,914 flops (staged and working
  copies of 32 group offsets of 32 bits, twenty 18-bit coefficients, shot
  offset, dose and centre) that the plan's estimate left out.
* Each 18x18 multiplier is built from two registered 18x9 halves, and the kit
  has no full-adder cell, so the multipliers and their pipeline registers take
  about twice the estimate in the predictors and lanes.
* Synthesis keeps every RTL register under its own name (a few percent more
  cells), so that equivalence and sign-off can follow them.

Decision
--------

N_LANES stays at 4. Three lanes would come nearer 33,000 but need about 225
cycles per shot against the limit of 170, and five lanes add about 5,300
cells. The corrected planned size is about 53,000 cells, under the
specification's ceiling of 66,000. Nothing was padded and no function was cut.
