SRAM clocks on the register tree
================================

The clock tree builder puts macros on a tree of their own, so the flow takes the 16 SRAM clock
pins off ``clk_core`` before the tree is built. The first way of putting them back hung each pin
directly on the leaf net whose driver stood nearest to it. Most leaf nets of ``clk_core`` lie
behind clock gates, and only ungated leaves may clock a macro, so the nearest ungated leaf was up
to 141 um away. The reverse tag map's clock then arrived 354 ps after the registers it exchanges
data with:

.. code-block:: text

   Clock clk_core
     666.3 source latency u_reverse_map.u_map.u_macro/rclk ^
    -311.8 target latency u_reverse_map.remap_word[27]$_DFF_P_/CLK ^
     372.8 setup skew

Each macro now gets a leaf buffer of its own. It is a copy of the nearest ungated leaf buffer,
driven from the same branch net and placed at the macro's clock pins, so the macro sees the same
number of tree levels as the registers and no leaf net runs far. The far wire moves to the
branch net, which a BUFx12 drives.

.. list-table:: Before the repair after the tree, placement parasitics
   :header-rows: 1

   * - Macro clocks
     - Worst skew (ps)
     - Setup WNS, func slow (ps)
     - Hold WNS, func fast (ps)
     - Hold TNS, func fast (ps)
   * - hung on the nearest ungated leaf net
     - 372.8 (macro to register)
     - -152.9
     - -228.7
     - -89,300
   * - own copy of the nearest leaf buffer
     - 186.2 (register to clock gate)
     - -164.9
     - -26.1
     - -11,140

Note that synthesis ran again between the two runs, on an RTL change elsewhere in the design, so
the setup figures are not strictly comparable. The hold figures move with the macro clocks.

The largest skew left is between registers and the clock gates' enables, which the tree builder
places early; timing repair after the tree closes those paths. The first run was stopped before
its repair ended, so it has no figures after repair.
