.. ============================================================================
.. integration.rst : Malawi-BF notes for chip integration
.. ============================================================================

============================
Malawi-BF integration notes
============================

1 Block
=======

Malawi-BF is delivered as one hard block, ``malawi_bf``, with ten SRAM macros
inside. It is placed between the front end on its west side and the
demodulator and servo controller on its east side. Signals use met1 to met4
only, so the chip's routing may cross the block on met5 between the block's
power straps.

2 Clocks
========

The block has two clocks, listed below. They are asynchronous to each other.

============= ========== ========== =========== ==================================
Clock         Function   Shift      Edge        Serves
============= ========== ========== =========== ==================================
``core_clk``  12.5 ns    50 ns      West        Every unit except the servo port
``servo_clk`` 50 ns      50 ns      East        Servo-domain registers only
============= ========== ========== =========== ==================================

Each clock port must be driven like a sky130_fd_sc_hd__clkbuf_8 or better.
The block's own trees start at the port, so the chip's clock tree should
balance to the block's clock pin and add the block's insertion delay, which
the Liberty view gives for each corner.

3 Resets
========

``core_rst_n`` and ``servo_rst_n`` are active low and may be asserted at any
time without a clock. Each is released inside the block through two
flip-flops of its own clock. The beamformer, weight controller, covariance
engine, solver, monopulse unit and the core side of the servo interface are
released through a third flip-flop per unit, one core cycle later, so that no
single net carries the release across the block. The input unit is released
by the two-flip-flop synchronizer itself. The minimum low times, the first
word accepted after a reset and the effect of each reset alone are given in
the interface specification (section 8). The SRAM contents survive a core
reset, so configuration packets need to be sent again only after power-up.

4 Pins
======

The pins are placed on three edges of the die (2,334.04 x 1,564.00 um), as
listed below. Pins on the west and east edges are on met3, those on the south
edge on met2.

================ ============================================ ====== ==================================
Group            Ports                                        Edge   Place (die coordinates)
================ ============================================ ====== ==================================
West             ``core_clk``, ``core_rst_n``, ``west_*``     West   2.72 um apart, centred at
                                                                     y 1,033.26 um
Beam             ``east_beam_valid``,                         East   Over 95 um, centred at
                 ``east_beam_sync_strobe``,                          y 975.88 um
                 ``east_beam_data[127:0]``
Servo            ``servo_clk``, ``servo_rst_n``,              East   2.72 um apart, centred at
                 ``east_servo_*``                                    y 226.64 um
Scan             ``scan_enable``, ``scan_mode``,              South  4.60 um apart, centred at
                 ``scan_in*``, ``scan_out*``                         x 1,972.71 um
================ ============================================ ====== ==================================

5 Port timing
=============

The port budgets count from the mean clock arrival at the block's port
registers, as listed below. Every input is captured and every output is
launched by a flip-flop of its unit, and every signal port meets one
sky130_fd_sc_hd__buf_4 at its pin, with no other load on the port's net.

====================== ===== ============ ============= ==========================
Ports                  Mode  Input delay  Output delay  Clock
====================== ===== ============ ============= ==========================
``west_*``             func  5.0 ns       .             ``core_clk``
``east_beam_*``        func  6.25 ns      6.25 ns       ``core_clk``
``east_servo_*``       func  22.5 ns      22.5 ns       ``servo_clk``
``scan_*``             shift 20 ns        20 ns         both
====================== ===== ============ ============= ==========================

The budgets assume a sky130_fd_sc_hd__buf_4 driver and a 20 fF load on every
port. ``scan_enable`` and ``scan_mode`` must be held at 0 in function mode.

6 Supplies
==========

The block has one supply pair, ``VPWR`` and ``VGND`` at 1.8 V, which also
feeds the SRAMs (their ``vccd1`` and ``vssd1``). The pins are the block's
met5 straps, and the chip's grid must join every strap.

The block's own static drop, with every strap held at the supply, is listed
below for run R27 on the ``workload`` activity at the typical corner. The
chip's grid must keep its share of the 3% budget within the rest, 2.3% on
VPWR and 2.4% on VGND. The SRAM figures come from their Liberty only, so the
power and the drop are estimates.

=============== ================== ==================================
Rail            Static drop        Worst point (um)
=============== ================== ==================================
VPWR            0.69% (12.3 mV)    1,594.4, 1,444.3 (repair buffer)
VGND            0.63% (11.3 mV)    1,594.6, 1,447.0 (clock inverter)
=============== ================== ==================================

The block draws 139.3 mW on that run, of which 84.5 mW is the SRAMs' and
17.7 mW the clock tree's (R26: 137.3, 84.4 and 16.1 mW).

7 Scan and SRAM timing
======================

The block has eight scan chains, which shift on both clocks at 20 MHz while
``scan_enable`` = 1, with ``scan_mode`` = 1 so that the reset ports drive the
flip-flops' resets directly (interface specification, section 8). The
first seven chains hold the core-domain flip-flops (1,264 or 1,265 each) and
chain 7 the 98 servo-domain ones, so a full load takes 1,265 shift cycles.

The kit's SRAMs have a typical timing view only. The block's timing derates
that view for the slow and fast corners, so every figure on a path that
starts or ends at an SRAM pin is an estimate.

8 Hand-off views
================

``make views`` writes the views listed below from the signed-off database.
Each Liberty view is written in a session that has only its own corner
loaded, so that the fast view keeps the fast clock-to-output delays.

=========== =============================================== ====================
View        File                                            Use
=========== =============================================== ====================
GDS         ``build/malawi_bf/final/malawi_bf.gds``         Chip assembly
LEF         ``build/malawi_bf/final/malawi_bf.lef``         Chip floorplan
Liberty     ``build/malawi_bf/final/malawi_bf_CORNER.lib``  Chip timing
Netlist     ``build/malawi_bf/final/malawi_bf.v``           Chip netlist, LVS
SPEF        ``build/malawi_bf/final/malawi_bf_CORNER.spef`` Flat timing
SDC         ``constraints/malawi_bf_MODE.sdc``              Block constraints
=========== =============================================== ====================

Each pin of the LEF view carries antenna data for the chip's router: the
gate area and the diffusion area of the cell pins on its net, taken from the
cell LEF that the flow reads (section 13.3 of the *Malawi-BF design
specification*). An input with no gate on its net states a gate area of
0.06 um2. The metal inside the block is not stated.

9 Flow library for a new block
==============================

The flow that builds Malawi-BF can build another block on sky130hd. The
Makefile picks the block by its ``DESIGN`` name and passes that name to
synthesis and every later stage, and each stage reads the block's settings
from ``flow/<block>/setup.tcl``. Outside the block's own files, the stage scripts
name no port, clock, unit or module of any block.

9.1 Block files
---------------

A new block must provide the files listed below. The Malawi-BF files serve
as the pattern for each of them.

=================================== ============================================================
File                                Contents
=================================== ============================================================
``flow/<block>/setup.tcl``          Settings for every stage (section 9.2) and the sourcing of
                                    the technology set-up
``flow/<block>/floorplan.tcl``      Outline, SRAM placement, pins and fences, with the outline
                                    figures that the floorplan report reads
``flow/<block>/pdn.tcl``            Power grid
``flow/<block>/clock.tcl``          Clock-tree figures and choices (section 9.4)
``flow/<block>/eco.tcl``            ECO round on the routed block
``constraints/<block>_func.sdc``    Function-mode constraints
``constraints/<block>_shift.sdc``   Shift-mode constraints
``signoff/<block>.toml``            Sign-off configuration
``design.json``                     Design description, with the RTL files in read order
=================================== ============================================================

The floorplan check holds the targets of the Malawi-BF floorplan (SRAM rows,
fences and pin edges), and the self-tests of the reset and write bus checks
break Malawi-BF registers and buses by name. A new block must therefore give
its own floorplan targets and self-test cases.

9.2 Block settings
------------------

The stages read the settings listed below by name. The values are those of
Malawi-BF.

=========================== ============================================= ======================================
Setting                     Use                                           Malawi-BF
=========================== ============================================= ======================================
``design_name``             Top module and file names                     ``malawi_bf``
``macro_names``             Kit SRAMs in the block                        32x256 and 32x512 kit SRAMs
``sdc_files``               Constraints by mode                           ``func``, ``shift``
``flow_mode``               Mode in which the stages repair timing        ``func``
``synth_parameters``        Top-level parameters, taken from the          ``COMPLEX_MACS``
                            environment
``synth_kept_modules``      Modules kept whole until mapping, so that     ``bf_input`` to ``bf_sram_512x32``
                            each cell takes its unit's prefix             (ten modules)
``cell_table_split_units``  Units listed by sub-instance in the cell      ``u_beamformer``
                            table
``core_clock_port``         Clock built by the library's tree builder     ``core_clk``
``other_clock_ports``       Clocks built by the stock tree builder        ``servo_clk``
``scan_enable_port``        Scan enable, tied to every scan flop          ``scan_enable``
``scan_mode_port``          Test mode, freed with the enable for repair   ``scan_mode``
``scan_in_port``            Chain inputs, one bit a chain                 ``scan_in``
``scan_out_port``           Chain outputs, one bit a chain                ``scan_out``
``scan_chain_clocks``       Clock of each chain, in chain order           seven ``core_clk``, one ``servo_clk``
``picture_units``           Units coloured in the layout picture          seven units
``padded_cells``            Cells kept one site clear of neighbours in    ``conb_1``, ``and2_0``
                            every legalization (npc.2)
``port_buffer``             Buffer at every signal port                   ``buf_4``
``macro_buffer``            Buffer at every SRAM data output              ``buf_4``
``min_clock_layer``,        Layers of the clock nets                      met3, met4
``max_clock_layer``
=========================== ============================================= ======================================

9.3 Inherited parts
-------------------

A new block inherits the parts listed below unchanged.

====================== ================================ ==============================================
Part                   Source                           Contents
====================== ================================ ==============================================
Technology set-up      ``flow/tech``, generated into    Cell list, clock-tree cells, layer RC table,
                       ``build/tech`` from the kit      stage margins, run-time views of the kit SRAMs
Synthesis              ``flow/synth``                   Mapping with unit-named cells, register
                                                        arrays mapped per element, one netlist for
                                                        one input, cell table
Stage scripts          ``flow/lib``                     Floorplan, placement, scan replacement and
                                                        stitching, clock tree, global and detailed
                                                        route, final database, views, picture
Clock tree builder     ``flow/lib/clock_tree.tcl``      Leaf, region and gate clustering, trunk
                                                        with repeaters, row-gap placement, slew
                                                        split, balance, clock reports
Make rules             ``Makefile``, ``flow/*.mk``      Stage order, content stamps, CI
Checks                 ``scripts``                      RC correlation, stage margins, clock report
====================== ================================ ==============================================

Synthesis maps every register array to one register per element before
its own memory passes, which would widen a small array into one word and
give its flip-flops names that the RTL does not have, so that the RTL match
pairs every register by name. It sorts the design after splitting the nets,
because the split wires come out in an order that changes from run to run,
and the same inputs then gave different netlists.

The technology set-up prepares views of the two kit SRAMs that Malawi-BF
uses. A block with another kit SRAM must add it to ``SRAMS`` in the Makefile
and to the SRAM list of ``flow/tech/make_tech.tcl``.

The capacitance of the layer RC table is fitted to the extraction of
Malawi-BF's run R19 (design specification, section 13.1). A new block starts
from it and fits its own once it has a routed and extracted layout, with
``make rc-calibration CALIBRATION_RUN=<run>``, which rewrites
``flow/tech/rc_calibration.tcl``.

9.4 Clock tree
--------------

The core clock's tree is built by the library's tree builder, and every other
clock's tree by the stock builder of OpenROAD. The library's builder gives
each group of nearby registers a leaf buffer, collects the leaves behind region
buffers and drives each cluster of regions with a copy of the clock gate that
fed its registers. Free registers get a buffer in the gate's place, and each
SRAM clock pin is a leaf of its own. A trunk of clock inverters then runs from
the port to these gate-level drivers, with repeaters along each branch, so
that every path passes the same number of inverters. Every clock cell is
placed into a free row gap of its own region, away from the macros. Nets over
the slew target are split afterwards, and the tree is balanced by cell size
and pad buffers on the slow corner's late arrivals. The global-route stage
balances it again on the global route's parasitics, with the same settings,
and then removes the pads that drive a leaf alone where that leaf ends over
the cap, because a pad placed far from its cell overshoots once routed.

The block's ``clock.tcl`` sets the figures and choices listed below. Lengths
are in um, loads in pF and times in ns. The values are those of Malawi-BF.

========================== ================================================ ===============================
Setting                    Use                                              Malawi-BF
========================== ================================================ ===============================
``clock_tree_args``        Options of the stock builder for                 Clock buffers but the weakest,
                           ``other_clock_ports``                            16 sinks in 50 um, no dummy
                                                                            loads, no non-default rules
``clock_slew_target``      Slew on every clock-path pin at ss               0.20
``macro_margin``           Clearance of clock cells from a macro            10
``gap_reaches``            Reaches of the search for a free row gap         30, 100, 300
``load_limit(<cell>)``     Load limit of each driver, by cell name          0.060 (``clkbuf_8``),
                           without the kit prefix                           0.095 (``clkinv_8``),
                                                                            0.033 (``sdlclkp_4``)
``wire_cap_per_um``        Wire capacitance of the clock layers             0.0002
``leaf_registers``         Registers behind one leaf buffer                 16
``leaf_max_span``          Span of one leaf                                 100
``region_leaves``          Leaves behind one region buffer                  8
``region_max_span``        Span of one region, and of a gate copy's         150
                           cluster
``gate_regions``           Regions behind one gate copy                     4
``split_min_gap``          Smallest gap at which a leaf split is taken      20
``leaf_driver``            Leaf buffer                                      ``clkbuf_8``
``region_driver``          Region buffer, and the gate's place for free     ``clkbuf_8``
                           registers
``gate_driver``            Cell whose load limit bounds a gate copy         ``sdlclkp_4``
``trunk_inverter``         Trunk node and repeater                          ``clkinv_8``
``node_fanout``            Gate-level drivers below a last trunk node       5
``node_min_reach``         Shortest branch into a last trunk node           150
``node_min_gap``           Smallest gap at which a trunk split is taken     1e9 (median split)
``leaf_split_rounds``      Rounds of the slew split                         3
``balance_tolerance``      Arrival difference left as it is                 0.03
``balance_cap``            Quantile of the leaf arrivals that caps the      0.95
                           balance
``balance_pad``            Pad buffer ahead of a cell left early            ``clkbuf_8``
``balance_pad_step``       Earliness at which a pad is added                0.12
``balance_passes``         Balance passes over the tree                     2
``data_inputs``,           Port patterns whose registers the clock          ``west_*`` and the
``data_outputs``           reports list                                     ``east_*`` data ports
``sram_macro_suffix``      Part of an SRAM instance name that the reports   ``.u_macro``
                           drop
========================== ================================================ ===============================

The block inherits the builder, its balance and its reports unchanged, with
the clock cells of the technology set-up. The builder reads the kit's clock
pin names (``A``, ``CLK``, ``X``, ``Y``, ``GCLK``) and takes the read data of
each SRAM port from the pins that share its clock pin's number (``clk1`` and
``dout1``). The clock-tree and routing stages, the clock report and the
block's ``eco.tcl`` source ``flow/lib/clock_tree.tcl`` ahead of the block's
``clock.tcl``.
