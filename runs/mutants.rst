Surviving mutants
=================

Sign-off's mutant check passes (29 of 30 caught over all modules and 18 of
20 in control logic, run ``ci`` on commit ``fb81be6``). The draw is the same as
in run ``release_e695365``. Eight mutants survived the first draw. Directed
checks in the bench now catch five of them (one timeout per missing arrival,
one late position at a time, repeated reads of idle predictor memories, writes
to the read-only shot buffer space, and a frame error reported in the cycle of
the X and Y arrivals). The last of these catches predictor X's start without
its link-down term, which needs the link to go down in the very cycle in which
a held sample would start. The reset edges run lines up the X, Y and error
toggles inside one core cycle with rx_clk at 1.1 ns a beat, and then predictor
X runs the sample while predictor Y drops it. The other three change nothing
that the pins can show.

=======================================  ===============================================================
mutant                                   why no pin-level check sees it
=======================================  ===============================================================
lane settings clock gate, clock          the working copy loads half a cycle early with the same staged
inverted                                 values, and nothing reads it before the next rising edge
predictor Y cycle counter, bit 1         the counter is read only while a pass runs, and every pass
flipped while idle                       start sets it
history read enable during writes        only write-through data reaches DOUT, which no pass or SPI read
                                         uses
=======================================  ===============================================================
