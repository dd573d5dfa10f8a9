r40: the mended RTL on the old SRAM order, stopped at global routing
====================================================================

``make signoff NUM_CORES=12`` from a clean checkout of db9eba3 in a new
build folder: the first layout of the mended RTL (c8cd8c9, 5716e82) and the
10 um met5 straps (91bcc27). It was stopped in the global routing stage,
since placement and the tree's repair left setup 2 ns short and global
routing ended with overflow. Nothing of it was signed off.

Synthesis: 111,829 cells, 3.837 mm\ :sup:`2` (Yosys, before the flow's
buffers). Floorplan: 48% utilization. Global placement took 1,509 s at 12
threads.

Setup at ss with placement parasitics and ideal clocks (the script of
``make place-timing``, run on the run's ``3_place.odb``)::

    group            wns_ns       tns_ns    failing
    clk_core         -4.917      -273.09        128
    clk_port          6.483         0.00          0
    clk_apb           9.516         0.00          0
    path delay        3.196         0.00          0

The worst 40 endpoints all start at ``u_flow_tables/u_cfg_ram_hi/rdata[1]``
(the configuration SRAM's read register, bit 33 of ``cfg_rd_data``) and end
at the policer's ``commit_min_delta`` and ``header_min_delta``, 38 to 43
cells deep: the 24-bit subtraction of ``min_delta`` and its clamp. The
path's cells stand from x = 1,062 um (the read register's buffers beside
``u_cfg_ram_hi`` at the west end) to x = 3,040 um, and then run up and down
the die between y = 239 and 960 um; about 5 ns of the 17.4 ns arrival is in
wire buffers. The policer's cells span x = 449 to 4,856 um (10th to 90th
percentile of its named cells), since it reads the configuration pair at the
west end and the schedule and state pair at the east end in the same
search; the search slots of c8cd8c9 load ``cfg_rd_data[41:20]`` at eight
places.

The tree's repair (``cts_post.tcl``, ``repair_timing``) took setup from
-5.823 to -2.247 ns in 30 iterations and no further in 600 more; 123
endpoints failed. With ideal clocks on the tree's database, the worst
endpoint of each class at ss::

    -1.895  38  u_registers/tb_addr -> u_registers/rdata           (19 endpoints)
    -1.847  36  u_flow_tables/u_state_ram/rdata -> ch_dec            (4)
    -1.341  44  u_flow_tables/u_cfg_ram_hi/rdata -> commit_min_delta (24)
    -1.196  36  u_policer/header_stamp -> header_diff                (3)
    -0.964  43  u_flow_tables/u_cfg_ram_hi/rdata -> header_min_delta (23)
    -0.834  33  u_time_base/now -> u_flow_tables/engine_diff         (3)
    -0.789  39  u_time_base/boundary -> u_time_base/sync_time        (2)
    -0.430 and better: cycle_len and cycle_start to the policer's
            header_before and header_base, engine_kind to engine_diff,
            the frame buffer's cells_free, host_tx_ready to q_space

Global routing (met1 to met4) ran its 30 extra iterations in 3,199 s and
ended with 5,545 overflow (met1 2,279, met2 704, met3 2,142, met4 420). The
overflowed gcells lie at x = 2,500 to 3,750 um, 95% of them at 2,750 to
3,500, over the die's whole height: the column that the nets between the
west and east ends cross. The run was stopped in the repair that follows
global routing.

Decided: the ten SRAMs' order. 228b7d3 puts the four of the flow tables
side by side at the east end (buffer banks 0 to 5 in the three western
pairs, then the configuration pair, then the schedule and state pair). The
same synthesized netlist (r40's, copied to a new build folder) placed on it
at 3 threads gives, with the same script::

    group            wns_ns       tns_ns    failing
    clk_core          0.124         0.00          0
    clk_port          7.586         0.00          0
    clk_apb           9.247         0.00          0
    path delay        2.836         0.00          0

That placement is r41's.
