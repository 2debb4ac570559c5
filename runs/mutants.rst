Surviving mutants
=================

Sign-off's mutant check passes (29 of 30 caught over all modules and 17 of
20 in control logic, run release_e695365). Eight mutants survived the first
draw. Directed checks in the bench now catch four of them (one timeout per
missing arrival, one late position at a time, repeated reads of idle
predictor memories, writes to the read-only shot buffer space). The other
four change nothing that the pins can show, so no expected value from the
specification can catch them.

=======================================  ===============================================================
mutant                                   why no pin-level check sees it
=======================================  ===============================================================
lane settings clock gate, clock          the working copy loads half a cycle early with the same staged
inverted                                 values, and nothing reads it before the next rising edge
predictor Y cycle counter, bit 1         the counter is read only while a pass runs, and every pass
flipped while idle                       start sets it
predictor X start without the            the unit's own link-down gate repeats the gating of arrivals in
link-down term                           the core; it differs only when link-down rises exactly one
                                         cycle after an arrival, which the pins cannot tell from one
                                         cycle later
history read enable during writes        only write-through data reaches DOUT, which no pass or SPI read
                                         uses
=======================================  ===============================================================
