Density fill
============

Trials of ``flow/density_fill.py`` on the GDS of run ``release_e695365``
(its seal ring in place), on eight workers. Densities are those the script
reports over the kit deck's 800 um windows (stepped by 400 um from the lower
left corner, with one more column and row on the right and top edges); the
deck's own figures follow at the end.

Why the kit's metal fill fell short
-----------------------------------

With the kit's metal fill, the worst windows lay over the core, where the
routing leaves narrow gaps. In the window from (1200, 1600) um, Metal2 had
9.7% of routing and 7.9% of the kit's fill, 17.6% in all, while 44% of the
window was free ground at least 1 um wide and 0.5 um from any Metal2. The
kit's fixed pattern of 5 x 2 um boxes 1.2 um apart lands in few of those
gaps, and adding boxes after it gained little (Metal2's lowest window went
from 17.6% to 18.1%), because its boxes cut the gaps up.

Trials
------

================================  ========  ========  ========  ========  ========  =======
trial                             Metal1    Metal2    Metal3    Metal4    Metal5    time
================================  ========  ========  ========  ========  ========  =======
kit's metal fill (sign-off run)   43.4/32   34.3/18   42.6/21   42.5/19   41.6/17
extra boxes over the kit's fill   43.4/32   35.5/18   43.5/22   43.4/21   42.6/19   5 min
own fill, grid boxes only         41.7/36   30.1/22   47.3/27   50.3/34   48.4/28   6 min
own fill, strips on the tracks    44.3/40   33.7/28   49.7/30   53.8/41   51.1/31   4 min
same, denser squares on Metal2    44.3/40   37.3/31   49.7/30   53.8/41   51.1/31   4 min
================================  ========  ========  ========  ========  ========  =======

Each cell gives the global density and the lowest window, in percent; the
rules ask for 35 and 25. A first grid trial kept every instance taller than
one row out of the metal fill by mistake (the standard cells' outlines
included), which left the core empty; the table's grid row is after that fix.

Strips follow the routing tracks: each strip edge lies 0.6 um from a track
(half a wire and 0.5 um), so a 1 um strip fits between wires five tracks
apart. The strips run along the layer's routing direction first, widest
first, and then across it. Open ground gets 3 um squares 1.2 um apart (about
half covered); a layer still below its global target after that is filled
again with 3.6 um squares 0.6 um apart, which Metal2 needs.

Last trial in full::

  layer     global before   after        rule   800 um windows: lowest before lowest after highest after        rule
  Activ            29.87%  38.13%  35% to 55%                          24.44%       33.64%        45.39%  25% to 65%
  GatPoly           9.17%  19.17%         15%                           4.33%       16.50%        27.35%           -
  Metal1           27.95%  44.33%  35% to 60%                          23.34%       40.14%        52.03%  25% to 75%
  Metal2           16.03%  37.27%  35% to 60%                           7.69%       31.11%        42.11%  25% to 75%
  Metal3           34.58%  49.69%  35% to 60%                          18.36%       30.49%        56.81%  25% to 75%
  Metal4           32.71%  53.82%  35% to 60%                          13.87%       41.26%        60.73%  25% to 75%
  Metal5           29.62%  51.12%  35% to 60%                           9.41%       30.89%        62.02%  25% to 75%

"Before" is without any metal fill, since the kit's fill now adds only
TopMetal1 and TopMetal2.

The kit's decks on the last trial
---------------------------------

The kit's DRC script with only its Activ:filler, GatPoly:filler and
Metal(n):filler tables, extra rules included, found no violation (243 s).

The kit's density deck, run alone with six threads, passed every density
rule on the same GDS, its global figures equal to the script's (1,217 s)::

  Activ      Density % = 38.13%  [Min = 35.00%,  Max = 55.00%]
  GatPoly    Density % = 19.17%  [Min = 15.00%]
  Metal1     Density % = 44.33%  [Min = 35.00%,  Max = 60.00%]
  Metal2     Density % = 37.27%  [Min = 35.00%,  Max = 60.00%]
  Metal3     Density % = 49.69%  [Min = 35.00%,  Max = 60.00%]
  Metal4     Density % = 53.82%  [Min = 35.00%,  Max = 60.00%]
  Metal5     Density % = 51.12%  [Min = 35.00%,  Max = 60.00%]
  TopMetal1  Density % = 46.40%  [Min = 25.00%,  Max = 70.00%]
  TopMetal2  Density % = 39.35%  [Min = 25.00%,  Max = 70.00%]
  KLayout DRC Check Passed: No DRC violations detected in the layout.

Both runs were the kit's scripts run by hand on a scratch copy; sign-off's
own DRC on the rebuilt chip is in ``release_builds.rst``.
