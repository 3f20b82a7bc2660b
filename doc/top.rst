Top level
=========

The top level ``slc_top`` takes requests from the two upstream ports, sends
each to its bank on that bank's lane, and merges the four westbound lanes back
onto the read channels, the snoop channel and the AXI4 port. It contains no
cache state. Every command that it issues gets a fixed response slot, which
the top reserves at issue, so a bank never has to ask for the read bus.

Units
-----

=========================  ============================  ======================================================
unit                       file                          function
=========================  ============================  ======================================================
ingress (one a port)       ``slc_ingress.sv``            request register at the pins, one queue per bank, write
                                                         data buffer of four lines
lane scheduler             ``slc_lane_scheduler.sv``     crossbar, credits, RETURN and VICTIM slots, timelines of
                                                         the reserved buses
eastbound lane (one each)  ``slc_lane_east.sv``          issue registers, command padding, lane data register,
                                                         credits, lane reset
westbound capture          ``slc_lane_west.sv``          registers for every westbound field except the response
read merge (one a port)    ``slc_read_merge.sv``         port read-data register
snoop queue                ``slc_snoop_queue.sv``        four back-invalidations a bank, round robin onto ``snp_*``
memory queue               ``slc_memory_queue.sv``       four miss reads a bank, AR, R beats to the lanes
writeback buffer           ``slc_writeback_buffer.sv``   64 victim lines, AW, W and B
registers                  ``slc_registers.sv``          registers, counters and error log in ``clk``
APB bridge                 ``slc_apb_bridge.sv``         APB side of the request and acknowledge handshake
=========================  ============================  ======================================================

``slc_queue`` and ``slc_round_robin`` are small shared parts. The wrappers
(``slc_sram_256x128``, ``slc_sram_64x256``, ``slc_regfile_128x64``,
``slc_clock_gate``, ``slc_sync``, ``slc_reset_sync``) hold the only macro,
clock gate and synchronizer instances, and ``rtl/macros`` holds simulation
models of the kit's macros and clock gate. Synthesis reads the macros from their
Liberty views, so these models are never synthesized.

Hit path
--------

Every command enters its lane through a pair of issue registers, one for port
0's sources and one for port 1's, with a registered select behind them. Bank
3's lane leaves ``u_bank0.wi_l3`` straight from that select. The commands of
banks 0, 1 and 2 pass 6, 4 and 2 more registers, so every bank puts its
response on the top's side of ``u_bank0`` ten cycles after its issue registers
were loaded.

A read that arrives at the pins while its port has no eligible head, the other
port has none for its bank, its bank and port buses are free and no RETURN or
VICTIM is a candidate for either, is loaded into the issue registers at the
same edge that would otherwise load the ingress register. Everything in that
decision but the request itself comes from registers, so only the bank decode
and two gates lie between the pins and the issue registers. The request is still
captured in the ingress register, and the grant is registered for the rest of the
top: in the next cycle the ingress drops the captured request, the scheduler
reserves the read bus two places nearer on its timeline, and the registered grant
is ORed into the bus flags, the lookup credit count and the lane's valid bit. Any
other request goes through the ingress register and the scheduler and takes one
cycle more.

========  ==============  ====================================================
edge      place           step (bank 3, read taken at the pins)
========  ==============  ====================================================
0         top             issue registers of lane 3
1 to 3    banks 0, 1, 2   eastbound stations
4 to 7    bank 3          lookup, beat 0 registered toward the west edge at 7
8 to 10   banks 2, 1, 0   westbound stations
11        top             port read-data register
========  ==============  ====================================================

The port read-data register takes the lane whose slot falls due in that cycle.
The select comes from a register that was written at issue, so only an AND-OR
of four lanes lies behind the partition pins (35% budget). The data is zeroed
unless the lane's kind is DATA, after the register, by four registered flags that
each serve 64 bits. The kind of each lane is decoded once beside its pins for both
ports. ``rsp_valid`` stays out of the flags because ``rd_data`` does not matter
while ``rd_valid`` is low.

If you count cycles at the ports, the edge that samples the accepted request
and the edge that samples the first read beat are 12 edges apart. This is the
figure that the testbench reports for every bank. It meets the limit of 12
with no cycle to spare, so no stage may be added on this path. A read that
waits in a queue or in the ingress register, or whose bank or port is busy,
returns later.

Ingress
-------

Each port captures the request at the pins whenever ``upN_req_ready`` is high,
with only the opcode decode in front of the register, unless the read is taken
straight into the issue registers. From there the request moves into one of
four bank queues of three entries, which are rings with a read and a write
pointer. Requests to one bank leave in the order accepted, so two requests to
one line from one port keep their order. Requests to different banks can pass
each other. A non-data request in the ingress register is a head of its bank
when that bank's queue is empty.

The kind, write-data line and valid bit of every head are registers, computed
one cycle ahead from the queue, the ingress register and the request at the
pins. Whether the request at the pins becomes a bank's head is decided from
registers alone, so that its decode meets that choice in the last gate. A grant pops its head one cycle later, from a register. The head stays
in place for that cycle and is not eligible again.

``upN_req_ready`` is a register. It is high in the next cycle only if every
bank queue and the next write-data line will have room, so a request that has
been accepted can always leave the ingress register in the next cycle. It is
low while ``clk`` is in reset and while any bank is not ``ready``.

Write-data beats are captured at the pins into a beat register and written a
cycle later into a buffer of four lines a port. Beats fill the lines in order,
and every WR_BACK or data-carrying SNP_ACK takes the next line when it enters
its bank queue, so beats and requests pair in acceptance order whichever comes
first. A data-carrying request is eligible only once both of its beats are in
the buffer. ``upN_wd_ready`` is low while the line that the next beat would
start still holds beats of an earlier request.

Scheduler
---------

The scheduler looks at the head of every bank queue of both ports in every
cycle. Every input of this decision comes from a register. It grants at most
one request a port and one command a bank, and a read taken at the pins counts
as a grant of its port and bank. A head is
eligible when its bank has a lookup credit, the buses that its response will
use are free, and, for data, its beats are in the buffer and the write-data
read port of its ingress is free in the two cycles of its beats. Each port
picks among its eligible heads round robin. When both ports pick one bank, the
port whose turn it is at that bank takes it, and the other port takes its next
choice. A grant of port 1 loads one bit of the lanes' select, and the
round-robin pointers and turns follow the registered grants a cycle later, so
that the grant logic drives few loads.

RETURN and VICTIM slots are chosen one cycle ahead. They avoid every bus that
an eligible head could take in the current cycle, so the choice does not wait
for the request grants. A bank takes a RETURN before a VICTIM. RETURN slots of
one port rotate among the banks, and a bank with late responses for both ports
alternates between them. Only one VICTIM is placed at a time, because the
writeback buffer has one write port.

A waiting RETURN could otherwise lose every cycle to a stream of reads, for
example retried reads that keep both read-bus cycles of the port busy. So when
a RETURN has waited three cycles, new requests of its port that need the read
bus are held back until a RETURN of that port is granted. In the same way a
RETURN or VICTIM that has waited three cycles at a bank holds back new requests
to that bank. The buses that the RETURN needs are then free in the next cycle.
The waits are cleared from the registered grant, one cycle after it.

=====================  ====================  ================  =================
command                port read bus         bank westbound    lookup credit
=====================  ====================  ================  =================
RD_SHARED, RD_UNIQUE   2 cycles              2 cycles          yes
EVICT                  1 cycle               1 cycle           yes
WR_BACK                1 cycle               1 cycle           yes
SNP_ACK                none                  none              yes
reserved opcode        1 cycle (top ERROR)   none              no
RETURN                 2 cycles              2 cycles          no
VICTIM                 none                  2 cycles          no
=====================  ====================  ================  =================

A request with a reserved opcode never reaches a bank. The top answers it with
ERROR in the read-bus cycle that it reserved.

Slot reservation
----------------

The scheduler keeps a timeline of the next thirteen cycles for each port's read
bus and for the writeback write port, holding the lane that will deliver in
each cycle, and the next two response cycles of each bank's westbound bus. A
grant in cycle *t* loads the issue registers at edge *t* + 1 and reserves
cycles *t* + 11 and *t* + 12 (read), or *t* + 11 alone. A read taken at the
pins in cycle *t* is reserved in the same way. A data-carrying command waits
two cycles in its lane before its issue point, while the ingress reads its
beats, so it reserves *t* + 13 and the bank's command slot of *t* + 2. Its
lane takes the command from the head in cycle *t* + 1, when the port select is
a register and the head has not been popped yet. The write-data read port of
each ingress has its own timeline, since the beats of a bank-0 command are read
six cycles later than those of a bank-3 command. The lane data register takes
write beats in the cycles that this timeline names and fill beats in every
other cycle.

Because every reservation is made at issue, a response never waits and no two
responses meet on a bus. The read merge checks in simulation that the lane it
takes carries a response for its own port.

Credits
-------

==========  =========  ===========================  ===========================================
credit      count      taken by                     returned
==========  =========  ===========================  ===========================================
lookup      12 a bank  every request command        on the bank's ``credit`` pulse
memory      4 a bank   a miss read on ``mem_*``     ``credit_memory`` when the read leaves its
                                                    bank queue for the pick register
snoop       4 a bank   a back-invalidation          ``credit_snoop`` when it leaves its
                                                    bank queue for the next register
writeback   16 a bank  a victim line                ``credit_writeback`` when its B response
                                                    frees the line
==========  =========  ===========================  ===========================================

The top counts lookup credits itself. The bank counts the other three, and the
top's queues are sized so that a bank holding a credit always finds room. The
lookup credits, late responses and victims that the scheduler counts take each
grant one cycle late, from a register, and a count of one that the last grant
has used is read as zero. A lookup credit can be granted in the cycle in which
its capture register holds it, before the count takes it, which keeps the
credit loop at 12 cycles (doc/plan.rst).

Memory side
-----------

Miss reads wait in a queue of four for each bank. The next one, round robin
over the banks, enters a pick register, and from there an address stage
whenever the stage is empty. On that move it looks up the writeback buffer by
address bits [11:6], from the pick register. If a write with that id is still
waiting for its B response, the read waits for the last such write to be
freed. A read can
therefore wait for a write of another line that shares these address bits,
which costs time but never order. AR is driven from registers with id
{bank, entry}. The stage refills only when empty, so ``axi_arready``, which
arrives late, reaches no register beyond AR, and one read can leave every two
cycles. That matches the R bandwidth of two beats a line.

R beats are captured at the pins, with one more register behind them for a
beat whose lane is busy with write data in that cycle. ``axi_rready`` is low
while that register is full. Each beat goes to the lane of the bank in its id,
as fill data with the entry and the beat number (``axi_rlast`` marks beat 1).
``axi_rresp`` is not used, because the lanes carry no error for fill data.

Victim lines arrive in VICTIM slots. Their data and entry are captured straight
from the lane into registers, with the lane select known from the slot. The
address is taken in the next cycle, the only one that reads it, from the lane's
westbound capture register, which holds beat 0's address in that cycle. Beat 0 takes the lowest free entry of its bank's sixteen, beat
1 the same entry, and both are written at word {entry, beat} of the four
register files. The entry is linked behind the last write of its id one cycle
later, so that the id lookup starts from registers. The line address of each entry is
held in flops behind its own clock gate. A line becomes a candidate for AW
once both beats are in, and lines that share an id (address bits [11:6]) go out
one at a time in arrival order, so the entry that a B response frees is the
only one issued with that id. The next line is picked round robin by two trees
that find the lowest candidate, one above a registered mask of the entries
after the last one issued and one over all entries. The B id is held in four
copies, each compared with sixteen entries. W beats follow AW order. The register file output
holds the next beat until the W register takes it, so no further skid register
is needed. A line is issued only while AW is empty, which keeps
``axi_awready`` on the AW valid register alone. ``axi_bready`` is high
whenever ``clk`` is out of reset, and a B response frees its entry two cycles
later.

Snoop queue
-----------

Back-invalidations of each bank wait in a queue of four. A next register is
refilled round robin over the banks whenever it is empty, and the output
register takes it when it is empty or taken. ``snp_ready`` therefore drives only
the output register, and one back-invalidation can leave every two cycles. The
snoop id is {bank, slot} and the line address gets the bank bits back in
[1:0].

A read beat crosses one register from the partition pins to ``upN_rd_*``. A
back-invalidation crosses four (the westbound capture, its queue entry, the next
register and the output register). So a back-invalidation always leaves after
the read data of the same line that its bank sent earlier on the same lane.

Registers
---------

The register map is in the interface specification. The APB bridge captures the
access, raises a request level and holds the address and data until the
acknowledge returns. The register side sees the request through ``slc_sync``,
serves the access in one ``clk`` cycle, and holds the read value and error flag
while its acknowledge is high. A counter read therefore returns the value that
the counter had in that cycle. The bridge raises ``apb_pready`` once it sees
the acknowledge, drops the request in the cycle in which the master takes
``apb_pready``, and starts no new access until the acknowledge has fallen.

A reset of ``clk`` alone clears CONTROL, so the register side keeps the last
CONTROL write until the request falls. The flag stops following the request at
the third ``clk`` edge after ``rst_n`` falls, where the synchronized request
shows the APB side one edge after the reset began. If the request was still up
then, the write is applied again in the first two cycles after the reset, and
accesses wait for those two cycles. The flag is cleared only by
``apb_presetn``, which reaches ``clk`` through a reset synchronizer of its own.
Writes of bit 1 and of ECC_CLEAR need no replay, because the reset clears the
counters and the log anyway.

Each bank has eight 32-bit counters, fed by the lanes' ``event`` bits 0 to 7,
which are registered at the partition edge. A counter is two 16-bit halves,
and a registered flag that marks the low half as all ones carries into the high
half in the same cycle as the low half wraps. The ECC log takes the first
corrected or uncorrectable event after reset or ECC_CLEAR, from the lowest
bank when two arrive in one cycle.

Resets, clocks and test
-----------------------

``rst_n`` and ``apb_presetn`` are synchronized by ``slc_reset_sync``, which
asserts at once and releases two edges later. ``apb_presetn`` has a second
synchronizer in ``clk`` for the replay flag of the register side. In test mode
the resets bypass the synchronizers, so that you can drive them directly from the tester.
The synchronized ``clk`` reset is registered once more before it reaches the
top's logic, and each lane driver registers it again as the lane's ``rst_n``.
Every other register has a synchronous reset or none (data only). The top's
registers therefore see the reset at the second ``clk`` edge after ``rst_n``
falls, and the port outputs are low from that edge on.

Clock gates stand in front of the write-data beats of each ingress (eight a
port) and the line addresses of the writeback buffer (64). Each gate's enable
includes the reset, and its test enable is ``scan_en``.

The banks' scan chains map onto ``scan_in[4b+k]`` and ``scan_out[4b+k]`` for
bank *b* and chain *k*. Bits 16 and 17 belong to the top's ``clk`` chains and
bit 18 to its ``apb_pclk`` chain. Their outputs are tied low in the RTL until
the chains are stitched in the layout.

Clock tree and routing
----------------------

You run the top's later stages with ``make top-cts``, ``make top-route`` and
``make top-final``, each of which runs the one before if its inputs changed. They read the partition from
its Liberty and LEF views, and until the partition is routed these are its
placed abstract. That abstract has no clock tree, so its ``clk`` pin shows the
sum of the registers' clock pins (6.3 pF). The flow therefore reads a copy of
the view whose ``clk`` pin has the input load of one tree buffer, written by
``flow/scripts/bank_clock_view.py``, and ``BANK_CLOCK_LATENCY`` in
``flow/slc_top/config.mk`` stays 0 until the routed views give the
partition's own insertion.

Clock spine
~~~~~~~~~~~

``clk`` enters at the southwest corner and drives a spine that runs east in
the channel under the partitions. The spine has eight nodes, one at every
partition clock pin and one halfway between each pair, which puts the first
node 152 um west of ``u_bank0``'s pin. Each stage is a ``CKINVDCx16`` clock
inverter (LVT) that drives one node spacing of M6 at 0.16 um width and double
spacing. The stages stand in the lowest row, and the wide wire runs in the band
under the first rail, because the supply grid's via stacks leave no room for
it higher up in the channel. The top's core starts 3.24 um above the south edge,
so that the band holds thirteen wide wires. The most run side by side between the
first two nodes, where the spine and the top tap's pad runs out and back make
eleven with ten pad stages. With the band at 1.62 um (six wires) the router left
254 violations there and at the stages' pins (run 370).

Every partition pin hangs off its node through a tap inverter. The nearer
partitions get pad stages of the same inverter and wire length, which run east
along the spine and back to the pin, so that every partition path has seven
stages and a tap. Their delays then track each other at every corner, which
padding made of cells alone would not.

=========  ==========  ============  ==========
partition  pin node    pad stages    path
=========  ==========  ============  ==========
u_bank0    1           6             7 + tap
u_bank1    3           4             7 + tap
u_bank2    5           2             7 + tap
u_bank3    7           0             7 + tap
=========  ==========  ============  ==========

The top's own sinks (registers, clock gates and the writeback register files)
hang off ``clk_tap_top``, a buffer at the first node. The tree builder makes
the trees behind the 80 clock gates first and then the tree below
``clk_tap_top``, which is balanced against them, and the ``apb_pclk`` tree.
``flow/scripts/top_tap_pad.tcl`` then adds pad stages in front of the tap
until the top's registers meet bank 3's registers at SS. On the routed views
that target is bank 3's pin plus the partition's insertion from its slow view
(381.8 ps), and run 305 took ten pad stages. With the placed abstract it is
bank 3's pin, which the top's tree alone already passes.

The spine, pads and taps are marked dont_touch and held in place, so that
later repairs leave them alone. ``make top-cts`` prints the arrival of each
partition pin and of the top's registers at SS and FF after the tree and
after repair.

Routed clock ECO
~~~~~~~~~~~~~~~~

The pads are set from estimated wires, but the router takes part of each wide
wire onto M5 round the supply's via stacks, and unevenly (runs 302 and 304). The
routed pins therefore drift apart, and the top's registers come late against
bank 3's. ``make top-final`` runs ``flow/scripts/top_eco.tcl`` between the route
and the final report to correct this on the routed database.

The ECO extracts the routed wires and measures each partition pin and the top's
registers at SS and FF. For each path it tries two changes that need little new
wire. The turnaround pair of a pad chain (its two farthest stages) can be cut,
so that the stage after them takes the net before them at the same node. Any of
the remaining stages can take the RVT or SLVT flavor of the same inverter, which
has the same footprint and keeps its wires. For the partition pins it keeps every
pin within 25 ps of bank 3's at both corners, 5 ps inside the 30 ps limit, and
among those choices takes the one that puts each pin furthest ahead of its east
neighbor at FF, because the westward hops between partitions hold on that lead
(doc/bus_plan.rst). For the top's tap it takes the choice whose registers come
nearest bank 3's registers. Hold repair then places only new and resized cells,
the nets whose cells changed are routed again, and the flavors are trimmed once
more on the new wires.

On the route of run 305 (runs 312 and 313):

==========  =======================  ======================  ======================
path        change                   SS pin, before / after  FF pin, before / after
==========  =======================  ======================  ======================
u_bank0     pair cut, 4 stages RVT   434.3 / 384.8 ps        331.4 / 275.4 ps
u_bank1     5 stages SLVT            396.8 / 376.8 ps        298.4 / 292.1 ps
u_bank2     3 stages RVT             383.1 / 406.4 ps        283.2 / 289.9 ps
u_bank3     none (the reference)     402.7 / 399.6 ps        301.8 / 298.7 ps
top tap     pair cut, 6 stages RVT   registers 856.5 /       registers 614.6 /
                                     789.6 ps (mean)         529.6 ps (mean)
==========  =======================  ======================  ======================

The hold repair adds about 3,500 buffers, mostly on inputs, and the ECO's route
leaves no violation. ``make top-routed-check`` reads the ECO's router log as well
as the route's.

Scan chains
~~~~~~~~~~~

The top's chains are stitched once, by location, after global placement
(``flow/scripts/scan_stitch.tcl``, the same hook as the partition's). The
clock stage keeps them. Synchronizer stages are not scan flops, so no chain
ends on one, and the stitch stops with an error if it finds one among the
flops.

=====  ============  ====================================================
chain  clock         flops
=====  ============  ====================================================
16     ``clk``       the western half of the top's ``clk`` scan flops
17     ``clk``       the eastern half
18     ``apb_pclk``  every ``apb_pclk`` scan flop
=====  ============  ====================================================

Each chain runs north through the west half of its stripe and back south
through the east half, in bands of 16 rows, and its scan output is driven by a
buffer in place of the tie cell that the RTL leaves on it. The partitions keep
their own four chains, which the RTL joins to ``scan_in[15:0]`` and
``scan_out[15:0]``. ``make top-final`` traces chains 16 to 18 in the final
netlist from each scan output back to its scan input
(``make top-scan-check`` alone), and fails if a flop is left off, a chain is
cut or a chain ends on a synchronizer stage.

Ties and routing
~~~~~~~~~~~~~~~~

The partitions' unused lane inputs (3,174 pins) are tied at the top. Placement
left a tie cell and a buffer for each of them in the north margin, and the
channels between partitions have no rows, so every one of these wires ran down
a channel and global routing overflowed there. ``make top-cts`` therefore gives
the tied pins of each lane one shared tie cell at the end of its channel, marks
those nets dont_touch, and removes the old ties and buffers. It also keeps a
4 um strip along ``u_bank0``'s west edge free of cells, for the wires into
its 2,896 lane pins.

The top routes signals on M2 to M7 and leaves M8 and M9 to the supply grid.
Global routing reserves 25% of M2, 10% of M3 and M6, 15% of M4, 5% of M5 and
5% of M7 (``flow/scripts/top_route_layers.tcl``), and weighs no net by its slack,
which leaves less overflow in the top logic. M6 keeps less than the other
horizontal layers, because over the writeback register files it is the only one.
The grid's rail stacks have two cuts with their landings on tracks, since stacks
as wide as the M7 straps took the vertical tracks of every strap column (runs 202
to 210). ``make top-route`` removes the old congestion reports, because the router
writes one only when an edge is over capacity. It stops before detailed routing
if the final congestion table in the log is missing or shows an edge over, or if
any new report lists one.

Global routing repairs nothing at the top. Its estimate prices the spine's wide
M6 as a wire of default width, which puts every partition pin about 280 ps late
at FF, and hold repair on that estimate padded the partitions' inputs with 2,091
buffers (run 202). The top is repaired at the clock stage and timed at the
finish on extracted wires. Detailed routing keeps vias on M4 pins inside them
(``VIA_IN_PIN_MIN_LAYER`` and ``VIA_IN_PIN_MAX_LAYER``), for the writeback
register files' 24 nm pins.

``make top-final`` writes the final database and DEF, times the routed top
at SS and at FF, one corner a session, and merges the GDS. The merge takes
the partition's own GDS (``build/slc_bank/results/asap7/slc_bank/base/6_final.gds``)
for all four copies. Until that file exists, the top's GDS leaves
``slc_bank`` empty and says so.

Status
~~~~~~

The top is routed with the committed flow (run 216). Global routing ends with no
gcell edge over capacity, and detailed routing with no violation after nine
iterations. Against the partition's placed abstract the routed timing is:

==========================  ======================  ======================
figure                      SS                      FF
==========================  ======================  ======================
partition pins after port   348.7 to 366.8 ps       249.5 to 267.6 ps
spread of the four pins     18.0 ps                 18.1 ps
top registers, mean         353.0 ps                216.0 ps
setup WNS, TNS              -65.2 ps, -0.66 ns      -56.3 ps, -0.39 ns
hold WNS, TNS               +3.1 ps, 0              -33.2 ps, -0.10 ns
==========================  ======================  ======================

The pins miss the 340 ps budget by 27 ps at SS. The worst setup path is the
own-lane hop from ``u_bank0`` into ``u_bank1``. Hold misses at FF at
``u_bank0``'s inputs from ``scan_in`` and the top's lanes, because at FF the top's
registers arrive 34 to 52 ps before the partition pins. The figures of each run
are in runs/, and runs/200-top-route.rst records how the top came to route.

.. figure:: images/slc_top_route_run216.png
   :width: 600

   The routed top of run 216, with the partitions' abstracts, the lane wires
   across the channels and the spine in the south channel. ``make top-final``
   draws it and the picture below with ``flow/scripts/picture.tcl`` into
   ``build/slc_top/reports``.

.. figure:: images/slc_top_route_west_run216.png
   :width: 300

   The west end of run 216, where the top logic and the writeback register files
   stand, at a larger scale.


Verification status
-------------------

The RTL, with the bank's RTL, passes ``verilator --lint-only -Wall`` except for
one package constant (``CACHE_TAG_BITS``) that neither level uses. Synthesis
lint with the chip rules and elaboration pass as well.

A smoke bench in the build folder drives the top against a behavioural model of
the lane protocol, an AXI memory and an APB master, and checks every response,
fill, write beat at the bank, victim write and register access. It also resets
``clk`` in mid-traffic, runs an APB access across a reset of ``clk`` and
resets ``apb_pclk`` during an access. It passes in two-state simulation and in
four-state simulation from power-up. The same bench, cut down to cold misses,
hits and a read stream, also ran against the bank's RTL.

=========================================================  ==========  ===========
smoke bench figure                                         lane model  bank RTL
=========================================================  ==========  ===========
hit latency, each bank, sampled at the ports               12 cycles   12 cycles
read beats per port cycle, both ports, random banks        0.99        not run
read beats per port cycle, both ports, banks in turn       1.00        0.98
longest wait of a late response for its RETURN slot        3 cycles    not run
=========================================================  ==========  ===========

The top's assertions are checked only once a reset has been seen, because a
random start state is no state of the design. From a random start state
(``+verilator+rand+reset+2``, six seeds of ``reset_min``, run 063) none of them
fired, while the partition's own assertions still did. On the RTL of runs 061 to
065 the top-level testbench passed every run but ``workload``, whose miss-counter
check failed, with a hit latency of 12 cycles in every bank.

A trial synthesis of the top alone, with the banks as black boxes and a
constraint file of the clocks and port delays only, gave 52,900 cells, of which
18,000 are registers, and met the clock by its layout estimate. The partition
pins were not timed in that run, and the bench has not checked scan or clock
gating in test mode.
