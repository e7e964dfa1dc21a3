.. ============================================================================
.. repro-579911d.rst  Slice rebuilt to global route and compared by stage
.. ============================================================================

=============================================
Run repro-579911d: Slice Rebuilt by Stage
=============================================

A fresh clone of commit 579911d with an empty build folder ran ``make
slice-place``, ``make slice-cts`` and ``make slice-grt`` one after the
other, with eight threads as the flow pins them and with an empty HOME and
an environment of PATH, FLOW_HOME, PDK_ROOT, PYTHON_EXE and TERM alone. The
slice's flow inputs at this commit are those of commit 013e458, from which
run signoff-f70d5f8 built its slice. Synthesis to placement took 8.7 minutes, the tree
2.4 minutes and global route 22.6 minutes.

Comparison
----------

Each stage's database was compared with that of run signoff-f70d5f8 in two
ways. A script in OpenROAD's Python compares the outline and rows, every
instance (master, location, orientation, status, source), every net with
its terminals, the ports and their pins, wires, route guides, supply wires,
blockages and groups. DEF written from each database was also compared
line by line, which also shows a change in the order of objects. The
flow's own log line with the SHA-1 of each result database was compared as
well. The generated floorplan files (placement.tcl, outline.mk), the
synthesized netlist and the SDC of each stage were compared byte for byte.

The following table gives the result by stage.

======================  ==============  =============  ===================
Stage                   Content, DEF    Database file  Other files
======================  ==============  =============  ===================
Synthesis               identical       identical      netlist identical
Floorplan               identical       identical      placement.tcl,
                                                       outline.mk identical
Global placement        identical       identical
Placement resize        identical       identical
Placed                  identical       identical      SDC identical
Clock tree              identical       identical      SDC identical
Global route            identical       differs        SDC, route guides
                                                       identical
======================  ==============  =============  ===================

The global-route databases differ in 600 bytes. Every pin's preferred
access point is the same by place and layer, but for one buffer master
(BUFx4f_ASAP7_75t_L, nine instances that repair inserted at global route)
the access points were numbered in another order, so 18 pins refer to
other ids, and lists of that master's points in the library part of the
file stand in another order. The pin access step runs on eight threads,
and its numbering most likely follows the order in which they finish. Instances, nets, guides, the log's figures
and the timing are the same. No fix is proposed for it, since nothing of
the design differs; whether detailed routing takes another path from the
other pattern order was not checked.

Cause of the Difference of Run route-3d45411
--------------------------------------------

The placement of run route-3d45411 was built at 20:14 to 20:20 on 22
December for run route-33251ab, from the work tree of commit 33251ab,
before commit c42b737 added SLEW_MARGIN and CAP_MARGIN of 20% to the slice
settings. Its clock tree (23:51) and global route (23:57) ran on the work
tree of commit c42b737. The flow's own makefile does not see a change of
the settings, so the later ``make`` kept that placement.

The flow's placement resize reads both margins, and not only the repair
after global route that the settings' comment names. The global placements
of both runs are the same file, and the resize step then differs as the
following lines of its logs show.

.. code-block:: text

   route-3d45411    repair_design -verbose
                    Instance count before 29418, after 29418
   signoff-f70d5f8  repair_design -verbose -cap_margin 20 -slew_margin 20
                    [INFO RSZ-0038] Inserted 2 buffers in 1 nets.
                    Instance count before 29418, after 29420

The two buffers (load_slew5265 and wire5266) are on the last link of scan
chain 2, from u_store_ingress.ingress_data[221] to the scan-out buffer at
the south pin. Legalization then moved 13,808 instances, the legalized
HPWL went from 236,764.9 um to 236,765.5 um, and the tree and everything
after it followed.

To confirm this, the placement resize and detailed placement ran again on
the global placement of this run with both margins cleared, and the tree
and global route of commit 579911d after them. The resize and placed
databases and the tree's database came out byte for byte as those of run
route-3d45411, and its global-route database was the same in content and
DEF, with access point ids that differ on one master as above.

The other changes between the two runs' inputs made no difference up to
global route. The floorplan stages of run route-3d45411 ran on four
threads and those of run signoff-f70d5f8 on eight, with the same result
file. Its synthesis used the macro Liberty copy that still had leakage,
with the same netlist. Its global route had no pre-route hook yet, and the
setup margin of 35 ps came from the settings instead, as the repair
command in its log shows. The uncommitted draft flow/wcb_slice/scan_order.tcl
is sourced by no file at any commit (commits b650b77 and d4c1c68 add and
drop only the file itself), and no stage log of either run shows it.
Neither run's logs show a hook other than those that the settings name.

Change
------

The comment on SLEW_MARGIN and CAP_MARGIN in flow/wcb_slice/config.mk now
says that the placement's repair reads them too, so that a change of them
needs the slice placed again.

Not Checked
-----------

Detailed routing, fill, the final stage and the views were not built, so
it is open whether the other order of access patterns changes the routed
slice. No build at another thread count was made. The environment and
HOME of run signoff-f70d5f8 were not recorded and are not known; with the
bare environment above the results came out the same. The version of the
flow and tools was taken as unchanged from their file dates, not from a
version query. Reasons for the hold, skew and clock slew figures of run
signoff-f70d5f8 beyond the two buffers were not traced.
