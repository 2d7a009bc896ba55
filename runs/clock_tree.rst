Clock tree: macro clocks, the scan enable and hold on the chains
================================================================

The first clock trees were built on the placed design of commit 61841f1's RTL with the chains stitched by location (working tree before commit a97c2f6), two corners loaded and placement parasitics. Three faults showed, each fixed before the first full pass.

The scan enable
---------------

The first repair freed ``scan_en`` so that the shift paths would get hold repair. Setup repair then found 4,636 violating endpoints, all at ``SE`` pins, with a WNS of -419.8 ps: the functional SDC gives ``scan_en`` half the period, and its buffer tree to 8,543 pins does not fit in the other half. Neither mode times these paths at sign-off, since each holds ``scan_en`` constant, so the flow now sets them false while ``scan_en`` is free. Setup repair after the tree then found 16 endpoints, with a WNS of -5.5 ps.

Macro clocks
------------

The macro clock pins were first hung on the nearest ungated register leaf, up to six pins on one leaf. At the fast corner the worst hold path was a macro input.

::

    g_bank[8].u_bank.u_macro/waddr_in[6]   launch u_dir_update.response[23] at 210.2 ps
    capture wclk at 422.8 ps, library hold time 55.0 ps       slack -155.1 ps

A macro clock pin loads 25 fF, about 40 register clock pins, so six of them slowed their leaf by some 200 ps. Each macro now has a ``BUFx12`` of its own at its pin edge, tapped where the register tree arrives about 60 ps before the median register latency, so that the launch register's clock-to-output covers the macro's hold time.

Tree builder settings
---------------------

The tree was built four ways with the macros off the tree, and the spread of register clock latency at the slow corner was compared (placement parasitics).

.. list-table::
   :header-rows: 1

   * - setting
     - clk_core register latency (ps)
   * - default, automatic clustering
     - 357 to 422, median 392
   * - clusters of 24 within 40 um
     - 364 to 425
   * - ``-balance_levels``
     - 193 to 422
   * - ``-no_insertion_delay``
     - 157 to 465

The default keeps every gated branch within 65 ps of the others, because the builder pads the early branches with delay buffers, and it is the one kept. OpenSTA's skew report of the default tree in the first full pass gives 233 ps, because it also counts the clock pins of the clock gates, which are early by design.

Hold on the chains
------------------

With chains in location order, neighbours in a chain often sit on different leaves, and a direct link from ``QN`` to ``SI`` then misses hold by up to the skew between them. Ordering each chain by clock leaf after the tree removed most of them.

.. list-table::
   :header-rows: 1

   * - hold violators after the tree (fast corner, no margin)
     - location order
     - leaf order
   * - ``SI`` pins
     - 1,588 (worst -43.7 ps)
     - 219 (worst -43.4 ps)
   * - ``D`` pins
     - 118 (worst -56.4 ps)
     - 115 (worst -56.4 ps)
   * - macro inputs
     - 11 (worst -12.5 ps)
     - 8 (worst -12.3 ps)

Hold repair in location order, with a margin of 15 ps, took on 6,272 endpoints and had not finished its first pass after about 25 minutes, when it was stopped. In leaf order with a margin of 10 ps it took on 699 endpoints and inserted 1,274 buffers.
