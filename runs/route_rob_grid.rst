========================================
Second route, ROB banks and M8/M9 straps
========================================

With the macro pins on tracks, detailed routing ran to the end in under a minute but left 47
violations:

=====================  =====  ====================================================
Rule                   Count  Where
=====================  =====  ====================================================
Metal spacing          19     VDD against VSS straps, M8 and M9 (10 and 9)
Metal spacing          10     M4 blockages of ROB banks that abut
Metal spacing          6      pin wires of the ROB banks next to a bank's edge
Short                  6      the same pin wires, into the bank above and its VSS
Corner spacing         6      corners of abutting ROB banks
=====================  =====  ====================================================

Some lines from ``route_drc.rpt``::

   Metal Spacing || net:VDD net:VSS || (4.7520, 114.9600) - (209.6320, 115.7600) on Layer M8
   Corner Spacing || inst:u_rob.g_bank[0]... inst:u_rob.g_bank[3]... on Layer M4
   Short || net:_023262_ inst:u_rob.g_bank[2].u_ram.u_macro || (48.3840, 76.0320) - ... on Layer M4

Two causes:

* The straps on M8 and M9 are 1.6 um wide and stood 0.8 um apart. The technology's spacing table
  asks 1.0 um between wires over 1.0 um wide. The grid now spaces them 1.2 um apart.
* The eight ROB banks stood back to back and stacked without a gap, 0.02 um apart across. Their M4
  blockages broke spacing, and the router could reach the pin nearest a bank's top edge only
  through the bank above. The banks now keep 0.432 um apart both ways (``macro_gap``).

After both fixes the route closed with no violation. This run was on the uncommitted working tree.
