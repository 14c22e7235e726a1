r01: first placement of the full RTL
====================================

The full RTL went through synthesis, floorplan, power grid and global placement for the first time. The netlist
came from the working tree shortly before commit 390b95a, while the pixel path was being cleaned up, so the run is
not reproducible from a commit. It decided the outline and showed where the RTL must change.

Synthesis gave 79,889 cells with 11,106 um2 of standard-cell area and 19,353 um2 of macros::

    Floorplan: 30459 um2 of cells and macros, core 411.48 x 137.16 um, 54.0% utilization
    [INFO IFP-0104] Effective utilization:                0.540
    [INFO GPL-1014] Final placement area: 12172.11 (+2.93%)

Setup at the slow corner after global placement was -41.2 ps (TNS -620 ps) in ``func`` and ``bist``. The worst paths
start at ``s_axis_tuser`` and ``s_axis_tvalid`` and run through the input unit's accept logic and the combinational
first-beat flag into the settings registers of ``u_core_regs`` and the column counter of ``u_pixel.u_axis_in``. With
400 ps of input delay, about 570 ps are left for that logic.

Diagnosis: the pixel input ports were not registered at the boundary, as the requirements ask. The fix puts a plain
register stage behind the ports and makes the settings lock follow the registered first beat.

The cell count is 60% over the planned 50,000. 17,000 of the cells are flip-flops, 11,200 inverters (most on the
QN-only flip-flops) and 4,700 buffers. The estimator's window histogram was then held as bin totals, which removed
1,930 flip-flops and about 3,400 cells (commit 7cbb074).

Not run: clock tree, routing, extraction, and any sign-off check beyond ``--early``.
