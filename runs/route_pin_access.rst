====================================
First route, no access to macro pins
====================================

The first run through the clock tree and global routing was clean, and detailed routing stopped at
its start::

   [ERROR DRT-0073] No access point for u_req_fifo.u_ram.u_macro/rdata_out[0] (fakeregfile_32x46).
   2544 pins have none ... 2544 pins of blocks lie on no track of their layer

Every signal pin of every macro was affected. The floorplan put each macro on the row grid, with
its bottom edge on a multiple of 0.27 um. The macros' M4 pins are centred 0.012 um above a
multiple of 0.048 um from their origin, which is the M4 track grid only when the origin itself lies
on a multiple of 0.048 um. A row multiple does that only every 2.16 um.

The fix puts each macro's origin on the M4 track grid upwards (``macro_pin_pitch`` in the
settings), and keeps the site grid across. The descriptor tables then sit at most 0.048 um below
the core's top edge.

=========================  ===========  ===========
Figure                     This run     Next run
=========================  ===========  ===========
core_clk setup after tree  +27.8 ps     +19.5 ps
hold at FF after tree      +10.2 ps     +10.5 ps
global route overflow      0            0
setup at global route      +28.0 ps     +33.0 ps
macro pins with no access  2,544        0
=========================  ===========  ===========

This run was on the uncommitted working tree.
