Run 003: top die from the macros, tile aspect
=============================================

The top floorplan script sizes the die from the tile view, the SRAM LEFs and the channel settings. With
square tiles of 76 um, the band had to hold two stacked staging macros (2 x 46.8 um plus a channel) and
grew to 117.9 um, and the 1.6:1 rule then set the die to 439.2 x 274.9 um. The tile rows filled only
341.7 um of that width, which left about 50 um unused at each end of both rows.

For tile width w, height h and area A = w h, the rows fill a 1.6:1 die when
4 w + 3 c + 2 e = 1.6 (2 h + b + 2 e), with c = 10.8 um, e = 2.16 um and b = 117.9 um. With A = 5,800 um2
that gives h = 64 um and w = 91 um, a height of about 0.7 times the width. The tile core is now set to
0.75 of its width (``core_aspect`` in ``flow/ssa_tile/setup.tcl``), which leaves room for the tile to grow
as its RTL is completed.

=================  ====================  ====================
Figure             Square tiles          Aspect 0.75
=================  ====================  ====================
tile die           76.2 x 76.1 um        87.7 x 66.4 um
top die            439.2 x 274.9 um      408.1 x 255.4 um
die ratio          1.598                 1.598
tile setup WNS     +28.5 ps              +39.5 ps (run 005)
=================  ====================  ====================

The window read slack fell from +59.7 to +15.1 ps in the first run with the wider tile, while the scan
controls were still timed at 714 ps. It was +40.9 ps after run 002 and +54.3 ps after run 005.
