Layout 1.7
==========

Release 1.7's own builds at 625 ps: the release's netlist (``make synth`` against
the committed constraints, ``build/synth/furling_lwc.v``, sha256 ``f2171208...``,
which differs from the trial's netlist of "Speed trial 1" because synthesis reads
the reset and crossing bounds too), laid out by the flow at commit b8a01fb with
release 1.7's three flow changes on:

- ``FLOW_SCAN_ENABLE_WHOLE``: the whole scan enable hangs from its port buffer
  ("Scan enable 1", ``runs/scan_enable_1.rst``);
- ``FLOW_SPREAD_FIX``: only the SRAM clock gates move to the middle of their
  sinks, so the tree builder no longer switches to its unrelaxed slew aim on some
  placements, and the global route stage times a fresh read of its saved
  database ("Spread 1", ``runs/spread_1.rst``);
- ``FLOW_CLOSURE``: SLVT on the port buffers, the registers behind
  ``bus_ready``, the read registers and each end's worst paths under 50 ps, and
  useful skew by one buffer on a clock pin where the paths out keep 20 ps more
  than the paths in, within 20 ps of the mean clock arrival for port registers
  ("Closure 2", ``runs/closure_2.rst``).

.. code-block:: text

   make flow                                                     # build/flow, 8 threads, the release
   make FLOW_WORK=build/flow_s2 FLOW_NETLIST=build/flow_s2/netlist/furling_lwc.v \
     GLOBAL_PLACEMENT_ARGS="-random_seed 2" route                # the same netlist, placer seed 2
   make FLOW_WORK=build/flow_c0 FLOW_NETLIST=build/flow_c0/netlist/furling_lwc.v \
     FLOW_CLOSURE=0 grt                                          # the same netlist without the closure
   make class_report CLASS_WORK=... CLASS_DATABASE=.../5_1_grt.odb CLASS_PARASITICS=global
   make class_report CLASS_WORK=... CLASS_DATABASE=.../5_3_fillcell.odb CLASS_PARASITICS=extract

The seed-2 build differs from the release only in the placer's seed; the
closure's builds showed that 3 and 4 threads give the same layout, so a thread
count gives no second placement. All three ran at 8 threads. "Routed" is the
detailed-routed database before the routed repair and power recovery
(``5_3_fillcell.odb``), read with the flow's extraction, as in "Speed trial 1".

Classes in FULL
---------------

Setup at SS, worst slack in ps, from ``make class_report`` (``tables.rst`` in
each build's class folder). No class has a failing end in any column.

===========  ========================================  =====  ===========  ============  ===============  ===========  ==============
Class        Paths                                     Ends   Before, grt  Release, grt  Release, routed  Seed 2, grt  Seed 2, routed
===========  ========================================  =====  ===========  ============  ===============  ===========  ==============
bus          bus_ready in                              1033   +19.8        +33.6         +45.5            +21.0        +36.7
bus          bus_data, bus_valid out                   1026   +51.9        +93.6         +95.0            +100.2       +94.6
status       sts_txq_depth in                          16     +92.0        +88.4         +104.5           +85.4        +87.1
status       status out                                13     +40.3        +56.5         +69.8            +53.3        +61.8
read         C1 SRAM to read register                  1024   +316.2       +320.3        +324.8           +317.3       +314.2
read         C2 read register to slot register         1024   +3.3         +18.9         +71.0            +19.4        +51.5
read         C3 slot register to assembly register     1024   +81.0        +114.1        +117.9           +88.4        +95.1
read         C4 assembly register to output and skid   4096   +78.3        +104.7        +127.6           +102.8       +114.4
enable       E to the 16 SRAMs                         16     +241.2       +158.5        +176.4           +204.3       +215.5
enable       E to every end                            169    +65.2        +47.6         +79.0            +74.6        +82.5
enable       C0 read address to the SRAMs              96     +219.1       +231.7        +242.9           +204.8       +211.3
deskew       lane flags to the read control            68     +25.3        +41.9         +68.6            +43.2        +75.2
deskew       into the read control                     125    +25.3        +25.0         +59.2            +22.2        +58.1
deskew       read control to the lanes                 624    -3.8         +47.6         +75.4            +29.5        +54.1
select       into the selects                          256    +72.4        +62.6         +74.4            +60.0        +75.9
select       selects to the slot registers             1024   +25.2        +49.9         +58.7            +49.8        +63.3
controller   into the controller                       1496   +25.8        +40.1         +51.8            +30.2        +45.3
controller   out of the controller                     2681   +25.8        +25.0         +51.8            +27.6        +45.3
controller   into the tick divider                     66     +53.3        +53.9         +63.2            +41.7        +45.3
controller   out of the tick divider                   235    +53.3        +53.9         +63.2            +41.7        +45.3
pipe         PIPE in                                   1104   +228.3       +221.5        +222.3           +116.0       +133.5
pipe         PIPE out                                  49     +262.4       +272.2        +260.6           +237.1       +247.6
ring         ring_in                                   18     +2123.4      +2129.9       +2143.9          +2157.7      +2159.9
ring         ring_out                                  17     +1867.3      +1921.1       +1918.2          +1794.0      +1810.8
ring         ring registers                            445    +331.2       +260.8        +251.5           +296.7       +294.8
===========  ========================================  =====  ===========  ============  ===============  ===========  ==============

By group, FULL ``core_pll`` at SS: before -3.8 ps at the global route; the
release +18.9 ps at the global route and +45.0 ps routed; seed 2 +17.7 and
+36.7 ps. The release's flow then repairs and recovers power to its 20 ps guard,
and its final database reads +20.7 ps in the flow's own report
(``6_route_timing.txt``); sign-off's figure is in "Sign-off 13".

Classes in HALF
---------------

===========  ========================================  =====  ===========  ============  ===============  ===========  ==============
Class        Paths                                     Ends   Before, grt  Release, grt  Release, routed  Seed 2, grt  Seed 2, routed
===========  ========================================  =====  ===========  ============  ===============  ===========  ==============
bus          bus_ready in                              1033   +634.5       +648.5        +660.5           +634.0       +648.1
bus          bus_data, bus_valid out                   1026   +164.1       +195.8        +196.4           +145.9       +146.9
status       sts_txq_depth in                          16     +706.7       +703.4        +719.6           +698.3       +698.5
status       status out                                13     +98.6        +119.8        +120.1           +105.2       +116.7
read         C1 SRAM to read register                  1024   +941.2       +945.3        +949.8           +942.3       +939.2
read         C2 read register to slot register         1024   +628.3       +643.9        +696.0           +644.4       +676.5
read         C3 slot register to assembly register     1024   +706.0       +739.1        +742.9           +713.4       +720.1
read         C4 assembly register to output and skid   4096   +703.3       +729.7        +752.6           +727.8       +739.4
enable       E to the 16 SRAMs                         16     +866.2       +783.5        +801.4           +829.3       +840.5
enable       E to every end                            169    +690.2       +672.6        +704.0           +699.6       +707.5
enable       C0 read address to the SRAMs              96     +844.1       +856.7        +867.9           +829.8       +836.3
deskew       lane flags to the read control            68     +650.3       +666.9        +693.6           +668.2       +700.2
deskew       into the read control                     125    +650.3       +650.0        +684.2           +647.2       +683.1
deskew       read control to the lanes                 624    +621.2       +672.6        +700.4           +654.5       +679.1
select       into the selects                          256    +697.4       +687.6        +699.4           +685.0       +700.9
select       selects to the slot registers             1024   +650.2       +674.9        +683.7           +674.8       +688.3
controller   into the controller                       1496   +48.9        +52.0         +69.2            +80.8        +86.3
controller   out of the controller                     2681   +102.0       +157.7        +167.5           +114.5       +145.7
controller   into the tick divider                     66     +117.3       +61.7         +69.2            +80.8        +86.3
controller   out of the tick divider                   235    +678.3       +678.9        +688.2           +666.7       +670.3
pipe         PIPE in                                   1104   +1228.3      +1221.5       +1222.3          +1116.0      +1133.5
pipe         PIPE out                                  49     +1262.4      +1272.2       +1260.6          +1237.1      +1247.6
ring         ring_in                                   18     +2123.4      +2129.9       +2143.9          +2157.7      +2159.9
ring         ring_out                                  17     +1867.3      +1921.1       +1918.2          +1794.0      +1810.8
ring         ring registers                            445    +331.2       +260.8        +251.5           +296.7       +294.8
===========  ========================================  =====  ===========  ============  ===============  ===========  ==============

HALF's worst setup is the group of bounded crossings ("path delay", now
625 ps): before +48.9 ps, the release +52.0 ps at the global route and +69.2 ps
routed, seed 2 +80.8 and +86.3 ps. HALF hold at FF reads -125 ps on the two
``core_pll`` ends at the ``sts_core_edge`` gate before the routed repair, which
pads them with delay cells, as in release 1.6.

Clocks at SS
------------

From the class report's clock table (every register of the clock, the divider
and rate-mux flops that sit at the ``core_pll`` pin included, so the core
spread here is not the tree's skew; the own clock report gives that):

============  ========================  ========================  ========================
Build         ``core_pll`` latest (ps)  ``pclk`` latest, spread   ``core_div2`` latest
============  ========================  ========================  ========================
Before, grt   295.0                     310.1, 57.2               358.4
Release, grt  314.0                     312.8, 56.5               373.7
Release, rt   292.6                     262.9, 33.6               352.2
Seed 2, grt   334.9                     280.0, 42.0               417.1
Seed 2, rt    309.2                     256.0, 35.4               394.3
============  ========================  ========================  ========================

The port registers' clock arrival against the mean, on the release's global
route: ``bus_ready`` and bus outputs +26.9 ps at SS and +20.8 ps at FF at worst,
status out +27.5 ps (FULL) and PIPE inputs -31.2 ps at SS against ``pclk``'s
50 ps; slots from -8.6 to +26.9 ps at SS. HALF's ``sts_core_edge`` flop stands
+36.2 ps from the seven-register ``core_pll`` mean, as in release 1.6, and is
listed under ``[[timing.offset]]``.

What the builds show
--------------------

- The closure gives +22.7 ps at the global route on the release's netlist
  (-3.8 to +18.9 ps), and the seed changes the worst end by 1.2 ps at the
  global route and 8.3 ps routed. The three builds of "Speed trial 1" spread
  over 38 ps.
- Routing adds 26.1 ps (release) and 19.0 ps (seed 2), where release 1.5 gained
  10.5 ps and the trial's build C 10.1 ps. The repair now reaches the routed
  design with more margin than the recovery's 20 ps guard.
- The grade's aim of +35 ps at the global route is not met in either build; the
  routed stage meets it in both.
- Not run on seed 2: routed repair, recovery, final database, sign-off.
