==========================================
R02: first placement at 941 ps
==========================================

The RTL of commit d894a4e went through ``make place`` (synthesis, floorplan, power grid,
scan flip-flop swap, timing-driven global placement and detailed placement). Timing was
read at SS with placement parasitics. No timing repair beyond ``repair_design`` ran.

.. figure:: r02_placed.png
   :width: 100%

   Placed design of R02: macros in blue, standard cells in grey, signal pins in red,
   the trace channel blockage hatched (``make picture``).

The worst path is not a register path. The reset bypass of ``sgw_reset_sync`` joins
``test_mode`` and ``hresetn`` to ``ahb_hresp`` and ``ahb_hreadyout`` through the
synchronized reset, and the flow SDC leaves ``test_mode`` free::

   Startpoint: test_mode (input port clocked by clk)
   Endpoint: ahb_hresp (output port clocked by hclk)
                               -711.5   slack (VIOLATED)

Register to register, the worst slack is -129.3 ps, on about 340 endpoints. The failing
groups are listed in the following table.

.. table:: Failing path groups at R02

   ===================================================== ========= =========
   Start -> end                                          WNS (ps)  Endpoints
   ===================================================== ========= =========
   ``u_write_port.log_rec`` -> ``g_dest_line``           -129.3    28
   ``pf_ack_tag_q`` -> ``u_log_builder.free_lines``      -115.7    24
   ``pf_ack_tag_q`` -> ``u_tracker.data_acked``          -99.2     56
   ``pf_ack_tag_q`` -> ``u_tracker.fence_clear``         -89.5     8
   ``pf_ack_tag_q`` -> ``u_tracker.log_pending``         -82.8     56
   ``old_line`` -> ``r4_hazard``                         -69.5     1
   ``u_tracker.drain_count`` -> ``u_log_builder``        -36.9     65
   ``oldest`` -> ``u_write_port.g_base`` and others      -35.8     60
   ===================================================== ========= =========

The record index of the write port drives about 400 loads through a chain of eight
buffers (770 ps). The acknowledge path looks up the owning record in the 64-entry tag
table and updates per-record counters in one cycle, from a pin flip-flop at the
south-east corner. Both are RTL structure, not placement, and go back to the RTL.

Static IR drop at SS was 4.97% on VDD and 4.60% on VSS, above the 3% limit, so the grid
needs more metal. Hold at this stage is -15.9 ps into the SRAM write data, before any
clock tree.

The picture shows the standard cells pulled towards the centre. The south band under the
lanes and the lower east column hold few cells, although the media and persist port
flip-flops belong there.
