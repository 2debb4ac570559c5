Surviving mutants
=================

Sign-off's mutant check passes (29 of 30 caught over all modules and 17 of
20 in control logic, run ``ci`` on commit ``dee4e0f``, the first with the
overrun, pass rate and reset edge runs). The draw is the same as in run
``release_e695365``, and the same four mutants survive. Eight mutants survived
the first draw. Directed checks in the bench now catch four of them (one
timeout per missing arrival, one late position at a time, repeated reads of
idle predictor memories, writes to the read-only shot buffer space). The
other four change nothing that the present runs can show at the pins.

=======================================  ===============================================================
mutant                                   why no pin-level check sees it
=======================================  ===============================================================
lane settings clock gate, clock          the working copy loads half a cycle early with the same staged
inverted                                 values, and nothing reads it before the next rising edge
predictor Y cycle counter, bit 1         the counter is read only while a pass runs, and every pass
flipped while idle                       start sets it
predictor X start without the            the core gates arrivals, and the holding register empties in the
link-down term                           cycle after link-down rises. The mutant differs only when
                                         link-down rises in the very cycle in which a held sample would
                                         start, after a wait or not. The pins place that rise only to
                                         within a cycle, because the delay from an SPI frame or a frame
                                         error to link-down is not specified
history read enable during writes        only write-through data reaches DOUT, which no pass or SPI read
                                         uses
=======================================  ===============================================================
