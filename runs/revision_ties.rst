Revision ties through synthesis
===============================

``REVISION`` reads its metal revision from eight tie cells, one a bit, which
``tie_cell`` instantiates with ``keep`` and ``dont_touch`` on the cell and on
its net. ``scripts/revision_ties.py`` finds each bit's tie by its RTL name in
a netlist and follows its net through logic to the read data registers. A
bit passes only when it has exactly one tie of its own, and its net reaches
``u_host.s_axil_rdata`` of that bit and no other register. Given a DEF, the
script also requires the opposite tie ``revision_twin_<bit>``, unconnected,
within 5 um.

Four synthesis runs of the RTL of commit ``714d524`` (the flow's settings, and
the same with a setting that dissolves and rebuilds library cells, each with
and without the two attributes) gave the following.

=====================================  ===========  ==========================
synthesis                              attributes   ``revision-ties``
=====================================  ===========  ==========================
the flow's settings                    kept         pass, one load a bit
                                                    (two on bit 6)
the flow's settings                    removed      pass
cells dissolved and rebuilt            kept         pass
cells dissolved and rebuilt            removed      fail, no tie for any bit
=====================================  ===========  ==========================

The failing run printed::

    FAIL bit 0 has 0 tie cells
    ...
    FAIL bit 7 has 0 tie cells

With the flow's settings the instantiated ties survive even without the
attributes, because synthesis does not rebuild library cells that the RTL
places. The attributes hold them under any setting that does, and the
layout sets ``dont_touch`` on the cells and their nets as soon as it reads
the netlist, since the netlist carries no attributes. The other tie of each
pair, whose output nothing reads, is made by the layout after global
placement.

On run 23's final netlist and DEF (:doc:`spare_cells`) the check passed, with
every opposite tie 0.16 to 0.51 um from its live tie. Two altered copies
failed, each with exit status 1. In the netlist, the one load of bit 3 was
moved onto bit 2's net, as a fold of the two constants would leave it::

    FAIL bit 2 reaches 2, 3, not read data bit 2 alone
    FAIL bit 3 reaches nothing, not read data bit 3 alone

In the DEF, ``revision_twin_5`` was moved 10 um east::

    FAIL revision_twin_5 stands 10.32 um from its live tie, over 5.0 um
