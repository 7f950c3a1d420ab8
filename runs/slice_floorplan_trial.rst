Slice floorplan on a trial netlist
==================================

Before the slice RTL existed we built the floorplan on a trial netlist with the
real ports, the eight ``pma_sram_256x128`` macros and about 2,600 um2 of
registered logic around them (22,348 cells). It was synthesized and placed
with the project's scripts on the plan's outline, core 157.7 x 104 um.

What the floorplan showed
-------------------------

The macro script found the macros by master name and placed them in mirrored
pairs along the north edge::

  [INFO FLW-0902] slot macros: 4 pairs, channel 5.993 um
  [INFO MPL-0035] Macro g_slot\[0\].u_sram.u_macro placed. Bounding box (1.080um, 21.024um), (17.800um, 105.024um). Orientation MY
  [INFO MPL-0035] Macro g_slot\[1\].u_sram.u_macro placed. Bounding box (23.793um, 21.024um), (40.513um, 105.024um). Orientation R0

- ``place_macro`` without ``-exact`` snapped the first attempt 42 nm above the
  core, and ``rtl_macro_placer`` then stopped with MPL-0006. The script now
  puts the macro row on the 48 nm grid of the macro pins below the core edge,
  and places with ``-exact`` so that the pairs abut.
- The channel rows are 4.0 um wide between 1 um halos. With the stock M5 pitch
  of 5.4 um no strap falls into some channels, which leaves their rails
  floating. The grid script derives the M5 pitch from the pair pitch
  (39.44 um / 7 = 5.633 um) so that one VDD and VSS pair runs down the middle
  of every channel. ``check_power_grid`` passed on both nets.
- ``tapcell`` put endcaps (the tap master) at both ends of all 1,333 row
  segments, the narrow channel rows included. The script that adds a tap to a
  segment without one found none to fix here; it stays as a guard.

Clock tree and global route
---------------------------

One run went on through the clock tree and global routing of the trial
netlist. Global routing had no overflow (M2 43.5%, M3 37.9% used). The tree
put the macros on a branch of their own, which left the macro inputs 91 ps
short of hold (``g_slot[0].u_sram.u_macro/ce_in``, 1,110 hold endpoints in
all), and detailed placement of the hold buffers then failed in the channels::

  [ERROR DPL-0036] Detailed placement failed.

We take the macro clock pins off before the tree and hang them on the nearest
register leaf after it (``flow/common/pre_cts.tcl``, ``post_cts.tcl``), so that
the macros see the registers' insertion delay and far fewer hold buffers are
needed in the channels. That step has not yet run on the real RTL.

Not checked here: timing, since the trial logic was not pipelined for the
period (it missed by 616 ps at placement).
