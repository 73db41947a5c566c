.. ==========================================================================
.. integration.rst
.. Hand-off views and chip integration notes
.. ==========================================================================

===============================
Passaic-SCTX Integration Notes
===============================

1 Design
========

Passaic-SCTX is a hardened, flat block of about 47,000 sky130hd cells and
nine SRAM macros on a die of 3104.54 um by 2224.96 um. One instance serves
two upstream channels, so the chip places two instances for its four
channels. The two instances are independent, and each is clocked, reset,
configured and fed through its own ports.

1.1 Views
---------

``make views`` writes the hand-off views from the final database into
``build/flow/handoff/``, beside the GDS of the final stage, and
``make manifest`` lists them with their sha256 checksums and the commit that
wrote them. ``make signoff`` does both and adds the stop/restart and
idle-power results. The files are given in the table below. Each text file
carries a comment at its top that names the script and the commit that
wrote it.

============================================== ==========================================
File                                           Contents
============================================== ==========================================
``final.gds``                                  layout, kit cells and SRAM macros merged,
                                               top cell ``passaic_sctx``
``handoff/passaic_sctx.lef``                   abstract: outline, pins, obstructions on
                                               li1 to met5, antenna areas
``handoff/passaic_sctx.v``                     final netlist, without power pins
``handoff/passaic_sctx.spef``                  parasitics at the nominal corner of the
                                               extraction rules, as signed off
``handoff/passaic_sctx_<corner>.spef``         parasitics per corner
``handoff/passaic_sctx_<corner>.lib``          timing model per corner
``handoff/func.sdc``, ``handoff/shift.sdc``    constraints of the two modes
``handoff/stop_restart.txt``                   clock stop and restart results
``handoff/idle_power.txt``                     idle and full-load power
``handoff/manifest.txt``                       checksums, commits and estimates
============================================== ==========================================

The corners are ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95. Each timing
model is written in a session of its own, with propagated clocks in the
functional mode and without the port drivers, so that the chip's drivers are
counted once. The per-corner parasitics take capacitance from the sky130hd
extraction rules and resistance from the kit's min, nom and max tech LEF
(ff, tt and ss), whose via resistances differ by a factor of two to three,
so the slow model is slower than the sign-off figures, which read the
nominal parasitics at every corner.

The netlist holds the tap cells (sky130_fd_sc_hd__tapvpwrvgnd_1), which have
no timing view, so a timing tool links them as empty boxes.

The SRAMs have a typical view only, which stands in at every corner. SRAM
path timing at ss and ff, the power figures and the static IR drop rest on
it and are estimates, and the manifest marks them so.

The hand-off SDCs stand alone. They source no file and name no path, and
each port budget names the register whose clock arrival it counts from,
chosen nearest the mean arrival of its clock at ss and ff. The chosen
registers are listed in the header of each file. ``make views`` reads each
SDC into a fresh OpenSTA session with the netlist and fails on any warning,
and ``make views-bad`` shows that the same check fails on
``constraints/func.sdc``, which sources the installed sign-off procedures.

2 Pins
======

Every signal pin is a met2 rectangle 0.14 um wide on the north or south
edge. The west and east edges carry no signal pin. The groups are given by
edge in the table below, with their span in um from the west edge, as
placed in run r54.

====== ============================================= ================
Edge   Pins                                          Span (um)
====== ============================================= ================
North  ``scan_in[7:0]``, ``scan_en``, ``scan_clk``,  635.0 to 651.6
       ``scan_out[7:0]``, ``scan_mode``
North  ``mac_tdata[31:0]``, ``mac_tvalid``,          1399.5 to 1431.8
       ``mac_tready``, ``mac_tlast``, ``mac_tuser``
North  ``axi_rst_n``                                 1524.7
North  ``core_clk``, ``core_rst_n``                  1525.6 to 1526.5
North  ``axi_clk_out``                               1542.2
North  ``s_axi_*`` except the four below             1613.0 to 1875.2
North  ``s_axi_araddr[1:0]``, ``s_axi_awaddr[1:0]``  2449.3 to 2452.0
South  ``chip0_i``, ``chip0_q``, ``chip0_valid``     1379.3 to 1401.4
South  ``sym_clk``, ``frame_strobe``,                1645.2 to 1661.8
       ``frame_minislot[15:0]``, ``sym_rst_n``
South  ``chip1_i``, ``chip1_q``, ``chip1_valid``     1878.0 to 2120.8
====== ============================================= ================

Address bits 1 and 0 of the AXI slave are not used, and their pins connect
to nothing inside. The supply pins are described in section 7. The
obstructions cover every layer from li1 to met5 over the whole block, so the
chip routes no signal across it.

3 Clocks
========

The clocks are given in the table below.

=============== ======== ======================================= ======
Clock           Period   Source                                  Modes
                (ns)
=============== ======== ======================================= ======
``core_clk``    13.333   port                                    func
``axi_clk``     26.667   core_clk divided by two inside the      func
                         block, forwarded on ``axi_clk_out``
``sym_clk``     24.414   port                                    func
``scan_clk``    40.000   port, selected at the clock roots by    shift
                         ``scan_mode``
=============== ======== ======================================= ======

core_clk and sym_clk are asynchronous to each other. Every crossing between
them is synchronized inside the block, so the chip may take them from
unrelated sources.

3.1 Forwarded axi_clk
---------------------

axi_clk is every second core_clk pulse, passed by a root clock gate. It is
high for one core_clk high phase (6.667 ns) and low for the next 20 ns. The
slave's registers see its rising edge at the tree's insertion delay after a
core_clk rising edge at the port, and ``axi_clk_out`` rises a port-to-port
delay after the same edge, on every second core_clk edge. The figures of the
final database of run r54, with the hand-off SPEF of each corner and the 20
fF port load of the constraints, are given in the table below. The rise at
the port is taken at the output of its port buffer
(``scripts/axi_clock_phase.tcl``, one corner loaded at a time).

============== =========================== ================================
Corner         core_clk to ``axi_clk_out`` core_clk to the slave's
               rise (ns)                   registers, mean (ns)
============== =========================== ================================
ss_100C_1v60   2.499                       3.443
ff_n40C_1v95   0.932                       1.302
============== =========================== ================================

The forwarded clock therefore leads the slave's registers by 0.944 ns at ss
and 0.370 ns at ff. The AXI budgets of section 6 count from the registers,
so a master whose clock tree adds about that much to ``axi_clk_out`` sees
the budgets as written.

The timing models cannot hold a clock made inside the block, so they take
axi_clk as core_clk. They carry the forwarded clock as an arc from
``core_clk`` to ``axi_clk_out``, and the AXI arcs refer to core_clk edges.
The chip must therefore define axi_clk at each instance's ``axi_clk_out`` as
a clock generated from core_clk with edges 1, 2 and 5, and give the paths
between the AXI master and the block's AXI pins one axi_clk period (a
multicycle path of two core_clk cycles, with hold kept at the launching
edge). The hand-off SDCs, read with the netlist and the SPEF, keep axi_clk
as it is.

Which core_clk edge starts an axi_clk pulse is set by a toggle flop that
leaves reset through a synchronizer, so the phase of ``axi_clk_out`` to
core_clk is either of two and is not known in advance. The two instances'
forwarded clocks can therefore be in opposite phase, and each AXI port must
be served on its own ``axi_clk_out``. axi_clk stops while ``axi_rst_n`` is
asserted (section 4).

3.2 Insertion delay
-------------------

The port budgets of section 6 count from the clock's mean arrival at the
block's registers, so the chip must bring its own registers that talk to the
block to the same arrival. The mean, the latest sink and the skew per
domain, from the final database of run r54 with the hand-off SPEF and 5%
OCV (``scripts/clock_report.py``), are given in the table below.

========== ============== ======= ========= =========== =========
Domain     Corner         Sinks   Mean (ns) Latest (ns) Skew (ns)
========== ============== ======= ========= =========== =========
core_clk   ss_100C_1v60   10,503  3.684     3.923       0.551
axi_clk    ss_100C_1v60   483     3.418     3.541       0.226
sym_clk    ss_100C_1v60   195     1.984     2.140       0.338
core_clk   ff_n40C_1v95   10,503  1.430     1.549       0.241
axi_clk    ff_n40C_1v95   483     1.320     1.398       0.119
sym_clk    ff_n40C_1v95   195     0.800     0.884       0.180
========== ============== ======= ========= =========== =========

The specification allows 3.5 ns of insertion delay and 0.6 ns of skew per
domain. In run r54 core_clk and axi_clk exceed the insertion limit at ss,
and every domain meets the skew limit. The chip must therefore balance to
the mean arrival given here and allow for the spread.

3.3 Stopping and restarting
---------------------------

Either functional clock can be stopped and restarted at any time with whole
pulses, with no reset. A stop ends in dropped frames, never in a wrong or
late chip. The block then resynchronizes on its own and sends again from the
first frame that it commits after the handshake. A stop can also overlap a
reset of either domain, and the block then leaves reset once both clocks run
(section 4).

========== =================================================================
Clock      Behaviour
========== =================================================================
core_clk   axi_clk stops with it, and so does the AXI master on
           ``axi_clk_out``. Chips that fall due while the FIFO is empty are
           not sent, and the sym side keeps valid low until the next strobe
           and requests a resynchronization.
sym_clk    After eight core_clk cycles without a heartbeat, the core drops
           production and holds the sym side in reset, asynchronously. A
           stop must last at least eight sym_clk cycles to be seen at once.
           A shorter stop is seen at the next strobe, and the remaining
           chips of that frame may leave up to that many cycles late.
scan_clk   Used in the shift mode only, and may stand still in the
           functional mode.
========== =================================================================

The stop/restart runs of the release are written to
``handoff/stop_restart.txt``. In run r54, 42 stops of core_clk and 42 of
sym_clk over 54 runs gave 0 mismatches in 94,935 chips.

4 Resets
========

Each domain has an asynchronous, active-low reset port. Assertion takes
effect at once and needs no clock. Release passes through a two-flop
synchronizer in the domain, so it takes effect on the second or third
rising edge of the domain's clock after the port rises, and the clock must
run for it. The chip need not
align any release with a clock. What each reset does alone is given in the
table below.

============== ==============================================================
Reset          Effect
============== ==============================================================
``core_rst_n`` Clears the core_clk domain, the configuration registers, the
               status counters, the encoder contexts, the tap registers and
               loaded flags, both ends of the chip FIFOs, the sym-side frame
               check and the resynchronization handshake. ``mac_tready`` is
               low, and AXI accesses to the configuration and status
               registers and the tap window complete with SLVERR. The sym-side
               timebase runs on and the tap SRAM keeps its contents.
``axi_rst_n``  Clears the AXI slave's handshake state and abandons an access
               in progress without a response. A write in progress may or
               may not be applied. axi_clk and ``axi_clk_out`` can give one
               more rising edge after ``axi_rst_n`` falls, then stop for the
               reset and restart with whole pulses. Configuration and
               traffic are otherwise not affected.
``sym_rst_n``  Clears the sym_clk domain with its timebase, both ends of the
               chip FIFOs, the core's production, committed frames and fill
               frame, and the resynchronization handshake. Valid is low and
               strobes are ignored. Encoder contexts and configuration are
               kept.
============== ==============================================================

The logic that either reset must clear (both ends of the chip FIFOs,
production, the fill frame and mini-slot tables, the frame check and the
resynchronization handshake) is on two link resets, one in each domain, each
with a two-flop synchronizer of its own. The core link synchronizer is
cleared by ``core_rst_n`` at once and by the synchronized sym reset through
a further two-flop synchronizer on core_clk, so a sym reset clears the core
link on a core_clk edge and only while core_clk runs. The sym link
synchronizer is cleared at once by the synchronized core and sym resets and
by the sym hold. After a sym reset a wait flop keeps it in reset until a
sym_clk synchronizer of the core link reset has shown the core link in
reset. In turn, a core_clk synchronizer of the wait flop holds the core link
in reset, after its own synchronizer has released it, until the sym side has
seen it there. A stop of either clock during this exchange lengthens it but
cannot end it early. With both clocks running and a sym reset of two
sym_clk cycles or more, the hold does not delay the core link's release
unless its synchronizer goes metastable. A shorter sym reset can delay it by
up to three core_clk cycles (specification 2.13). A sym reset
during a core_clk stop therefore keeps valid low until both clocks run, and
output resumes at the first frame committed after both links leave reset.
The other domain's reset is always taken after its synchronizer, so each
reset port reaches only synchronizers of its own domain. A link reset is
released two cycles of its own clock after the last of its inputs releases,
so both ends of the link leave reset only after both domains have. The
specification (section 6.1) gives how each reset's assertion is kept from
logic that it does not clear.

The chip need keep no order between the three resets, and may assert and
release them together at power-up. After a core reset the configuration must
be written again before ``CTRL.ENABLE`` is set, while the tap SRAM keeps
its contents. After a core or sym reset, output resumes at the first frame committed after the
first strobe that follows the reset, and a burst that was cut must be sent
again from an open segment. Because axi_clk stops during ``axi_rst_n``, an
AXI master on ``axi_clk_out`` must be reset with it.

5 Scan
======

The block has two modes, selected by ``scan_mode`` and ``scan_en``, as
given in the table below.

========== ============= =========== =========================================
Mode       ``scan_mode`` ``scan_en`` Behaviour
========== ============= =========== =========================================
func       0             0           functional clocks, reset synchronizers
                                     in use, clock gates follow their enables
shift      1             1           scan_clk at both roots, every clock gate
                                     open, reset synchronizers bypassed
========== ============= =========== =========================================

In the shift mode the eight chains shift on the rising edge of scan_clk
from ``scan_in[k]`` to ``scan_out[k]``. Chains 0 to 6 hold the core_clk and
axi_clk flops and chain 7 the sym_clk flops. Their lengths, from the scan
report of run r54, are given in the table below.

====== ========= ==========
Chain  Root      Flops
====== ========= ==========
0 to 5 core      1,568 each
6      core      1,569
7      sym       195
====== ========= ==========

The tester must keep the lines below steady for the whole shift:

* ``scan_mode`` and ``scan_en`` at 1;
* ``core_rst_n``, ``axi_rst_n`` and ``sym_rst_n`` released (high), because
  they drive the flops' resets directly while the synchronizers are
  bypassed.

core_clk and sym_clk are not used in the shift mode. Only the shift is
constrained and checked; no capture mode is timed. The SRAMs are clocked by
scan_clk during shift while their enables follow the shifted flops, so their
contents, the tap sets included, must be taken as lost after a scan test. In
the functional mode ``scan_mode``, ``scan_en`` and ``scan_in`` must be held
at 0.

6 Port Budgets
==============

A budget is the time that the chip takes outside the block. An input budget
is the latest arrival at the pin after the clock edge, and an output budget
is the time that the chip needs after the pin before the capturing edge. Both
count from the clock's mean arrival at the block's registers (section 3.2),
and the hold side of every budget is 0 ns. Inputs are driven by
sky130_fd_sc_hd__buf_4 and outputs load 20 fF. The budgets of the
functional mode are given in the table below.

========================================== ========== ============ ===========
Ports                                      Clock      Input (ns)   Output (ns)
========================================== ========== ============ ===========
``mac_tdata``, ``mac_tuser``,              core_clk   6.0          6.0
``mac_tlast``, ``mac_tvalid``,
``mac_tready``
``s_axi_*``                                axi_clk    10.7         10.7
``axi_clk_out``                            axi_clk                 10.667
``frame_strobe``, ``frame_minislot``       sym_clk    13.4
``chip0_*``, ``chip1_*``                   sym_clk                 12.2
``scan_in[6:0]``, ``scan_out[6:0]``,       core_clk   5.333        5.333
``scan_clk``, ``core_rst_n``,
``axi_rst_n``
``scan_in[7]``, ``scan_out[7]``,           sym_clk    9.766        9.766
``sym_rst_n``
========================================== ========== ============ ===========

The reset ports also carry a bound of one core_clk period (13.333 ns) from
the pin to every synchronizer, with no hold check. In the shift mode every
input, the resets included, and every output has a budget of 16.0 ns
against scan_clk, and ``scan_mode`` and ``scan_en`` are static.

7 Supplies and Power
====================

The supplies are ``vccd1`` (1.8 V nominal) and ``vssd1``. The grid is met1
rails, met4 vertical straps (1.6 um at a 54.28 um pitch) and met5
horizontal straps (1.6 um at a 54.4 um pitch, offset 13.6 um), joined to the
SRAMs' met4 supply pins. The supply pins are the met5 straps, which
alternate between ``vccd1`` and ``vssd1`` and run the width of the core,
10.12 um to 3094.42 um from the west edge. met5 is the top layer of the
kit, so the chip joins the straps with met5 at their ends or with straps of
its own on the same pitch and offset. Signals never use met5.

The static IR drop limit is 3% of the supply on each rail, and it covers the
whole path from the chip's supply to the block's cells. The block's own drop
is analysed with a source at every met5 pin, so it adds to the drop that the
chip's grid leaves at those pins, and the chip may use no more than 3% less
the block's own drop. The sign-off of run r54 measured 0.048% for the block
on each rail (0.864 mV on ``vccd1`` and 0.869 mV on ``vssd1``), leaving
2.95% to the chip. The figure is an estimate, because the SRAMs' power in it
is the specification's (4 mW for each 512x32 macro and 3 mW for the 256x32).

Sign-off's power estimate for run r54, with the SRAMs as specified, is
83.6 mW per instance. ``handoff/idle_power.txt`` gives the standard-cell
power by group at idle and at full load.

8 Antennas
==========

Each input pin of the abstract carries the gate area (ANTENNAGATEAREA) that
its net reaches inside the block, and each pin whose net holds a driver or
a diode carries their diffusion area (ANTENNADIFFAREA), summed from the
kit's LEF. A diode counts as diffusion only, although the kit's LEF also
gives its pin a gate area, because the diode has no gate. Most
inputs reach one port buffer (0.126 um2). The four unused address pins carry
neither. The abstract gives no partial metal areas, so a chip check on the
abstract sees only the chip's own wire. The block's wire from a pin to its
port buffer is checked by the block's own antenna check, which passes on
every port net in run r54, but the sum of the chip's and the block's wire
on one net is checked by neither. The chip must therefore run its antenna check on the
merged GDS, where both are present.

9 What the Block Does Not Check
===============================

The block's sign-off leaves the items below to the chip:

* SRAM timing at ss and ff, which rests on the typical view;
* crosstalk delay and noise, since timing grounds the coupling capacitance
  of the extracted parasitics and applies 5% OCV derates;
* dynamic IR drop and electromigration;
* antenna ratios of nets that cross the block's edge (section 8);
* the capture mode of scan and any test pattern beyond the shift;
* glitch-free stopping of core_clk and sym_clk, and the reset and clock
  sequencing of the chip itself;
* the AXI master's timing on ``axi_clk_out``, beyond the budgets of
  section 6.

The block is not signed off. Its open items and their figures are listed
with the status of the design in the repository's README.
