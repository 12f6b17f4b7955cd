Placement with the park intake's enable kept
============================================

Commit 7652ba6 gives the park intake's port enable flop ``keep`` on its
process, so that synthesis no longer merges it with the verdict slices' equal
enable flops (run r08). That RTL was synthesised and placed in variant
``r09`` (``make place VARIANT=r09 NUM_CORES=4``) and timed as in r08: the slow
corner, placement parasitics, then
``repair_timing -setup -setup_margin 0 -max_passes 100``.

.. code-block:: text

   LVT=24550 RVT=66808 SLVT=9985 cells=101343
   SLVT share 9.9% (limit 25%)
   cells 99164 16297.043                (placed, without taps)
   utilization 46.6% (target 46 +/- 3)
   chains {'clk': 7, 'hclk': 1}, 23512 of 23512 scan flops
   check_floorplan: PASS

   before repair   worst slack max -117.6   tns max -7445.2   573 endpoints
   after repair    worst slack max    0.1   tns max     0.0     0 endpoints

The worst endpoints before repair:

.. code-block:: text

   u_park.u_store.u_keep_gate.u_cell/ENA (ICGx1_ASAP7_75t_R)  902.9 1020.5 -117.6 (VIOLATED)
   pl3_ready (output)                    520.0  635.3 -115.3 (VIOLATED)
   pl2_ready (output)                    520.0  624.4 -104.4 (VIOLATED)
   g_bank[3].u_bank.credit_q[1]$_SDFF_PP0_/D                   941.5  995.7  -54.1 (VIOLATED)
   scan_out[6] (output)                  570.0  621.4  -51.4 (VIOLATED)
   g_bank[3].u_bank.u_sram.u_ram/addr_in[6] (fakeram_256x128)  920.0  971.0  -51.0 (VIOLATED)

``pk_tready`` is no longer among them. Repair at placement meets every
endpoint, so the placed design is within the 50 ps allowed at placement.
The worst slack before repair moves between placements of nearly the same
netlist (-147 ps over 28 endpoints in r08, -118 ps over 573 here), since
global placement is timing driven and starts from a different netlist.
Synthesis took 6 minutes, the floorplan 5 and placement 22 at 4 threads.
