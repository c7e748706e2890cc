Twinspot-DOF interface
======================

Twinspot-DOF is entered through four interfaces: a pixel input stream on the north edge, a pixel output stream on
the south edge, an AXI4-Lite register slave on ``cfg_clk``, and the through-bus, which crosses the block from west to
east. Every port is synchronous to ``core_clk`` except the AXI4-Lite ports (``cfg_clk``) and the three reset inputs.
The level is ``twinspot_dof`` and its only parameter is ``LANES`` (1 or 2). Its arithmetic, tile order and timing
are given in the plan. This document describes release 1.1.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 64

   * - port
     - dir
     - width
     - description
   * - ``core_clk``
     - in
     - 1
     - pixel and datapath clock, 800 MHz in ``func``
   * - ``cfg_clk``
     - in
     - 1
     - register clock, ``core_clk`` divided by two outside the block, rising edges aligned
   * - ``core_rst_n``
     - in
     - 1
     - asynchronous active-low reset of the core domain
   * - ``cfg_rst_n``
     - in
     - 1
     - asynchronous active-low reset of the register domain
   * - ``fabric_rst_n``
     - in
     - 1
     - asynchronous active-low reset of the two through-bus valid flops
   * - ``pix_in_valid``
     - in
     - 1
     - input beat valid
   * - ``pix_in_ready``
     - out
     - 1
     - input beat accepted when high together with ``pix_in_valid``
   * - ``pix_in_first``
     - in
     - 1
     - marks beat (0, 0) of a tile
   * - ``pix_in_data``
     - in
     - 84
     - pixel (2i, c) in bits 41:0, pixel (2i+1, c) in bits 83:42
   * - ``pix_out_valid``
     - out
     - 1
     - output beat valid
   * - ``pix_out_ready``
     - in
     - 1
     - output beat taken when high together with ``pix_out_valid``
   * - ``pix_out_first``
     - out
     - 1
     - marks the first beat of a tile
   * - ``pix_out_last``
     - out
     - 1
     - marks the last beat of a tile
   * - ``pix_out_data``
     - out
     - 60
     - pixel (r, c) in bits 29:0, pixel (r+1, c) in bits 59:30
   * - ``axi_awvalid``, ``axi_awready``
     - in, out
     - 1
     - write address handshake
   * - ``axi_awaddr``
     - in
     - 12
     - write byte address
   * - ``axi_awprot``
     - in
     - 3
     - ignored
   * - ``axi_wvalid``, ``axi_wready``
     - in, out
     - 1
     - write data handshake
   * - ``axi_wdata``
     - in
     - 32
     - write data
   * - ``axi_wstrb``
     - in
     - 4
     - byte enables, honoured on every register
   * - ``axi_bvalid``, ``axi_bready``
     - out, in
     - 1
     - write response handshake
   * - ``axi_bresp``
     - out
     - 2
     - ``OKAY`` (0) or ``SLVERR`` (2)
   * - ``axi_arvalid``, ``axi_arready``
     - in, out
     - 1
     - read address handshake
   * - ``axi_araddr``
     - in
     - 12
     - read byte address
   * - ``axi_arprot``
     - in
     - 3
     - ignored
   * - ``axi_rvalid``, ``axi_rready``
     - out, in
     - 1
     - read data handshake
   * - ``axi_rdata``
     - out
     - 32
     - read data
   * - ``axi_rresp``
     - out
     - 2
     - ``OKAY`` (0) or ``SLVERR`` (2)
   * - ``through_in_valid``
     - in
     - 1
     - through-bus write valid from the west
   * - ``through_in_data``
     - in
     - 288
     - through-bus write data from the west
   * - ``through_out_valid``
     - out
     - 1
     - through-bus write valid to the east
   * - ``through_out_data``
     - out
     - 288
     - through-bus write data to the east
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, low in ``func``
   * - ``scan_in``
     - in
     - 16
     - scan chain inputs, chain 15 on ``cfg_clk``
   * - ``scan_out``
     - out
     - 16
     - scan chain outputs, tied low in the RTL and driven by the chains after scan insertion

A pixel is ``{d[11:0], b[9:0], g[9:0], r[9:0]}`` on input (42 bits) and ``{b[9:0], g[9:0], r[9:0]}`` on output (30
bits). Both pixel streams follow the usual valid/ready rules. A beat is transferred in a cycle in which valid and ready
are both high. Once valid is raised it must stay high, with data and framing stable, until the beat is transferred.
Ready may rise and fall at any time. Ready never depends combinationally on valid.

Pixel input
-----------

A tile is sent as 512 beats. Beat (i, c) carries pixels (2i, c) and (2i+1, c) for row pair i = 0 to 15 and column
c = 0 to 31, with c running fastest, so beat number n is (n / 32, n mod 32). ``pix_in_first`` must be high on beat
(0, 0) and low on the others.

The input counts beats. A beat with ``pix_in_first`` high that arrives when no tile is being received starts a tile,
and the 511 beats after it complete it, whatever their ``pix_in_first``. A beat without ``pix_in_first`` that arrives
between tiles is accepted and dropped. ``pix_in_first`` in mid-tile is therefore ignored and the beat counts as data.
A misframed upstream loses at most the tile that it cut and the next one, and the tile after that is framed again.

``pix_in_ready`` falls while the transpose bank pair that the next beats need is still being read by the column
lanes, and while a parameter load waits for the previous tile to drain. With ``LANES = 2`` and the output always
ready, tiles can be sent back to back at one beat per cycle. With ``LANES = 1`` the input takes at most one beat every
second cycle.

Pixel output
------------

A tile gives 128 output beats, the 16 x 16 core (rows and columns 8 to 23) in column order. Output beat k carries
pixels (r, c) and (r+1, c) with c = 8 + k / 8 and r = 8 + 2 (k mod 8). ``pix_out_first`` is high on beat 0 and
``pix_out_last`` on beat 127. Tiles leave in the order in which they entered. The output may be stalled for any number
of cycles, and the block then stops taking input once its buffers are full.

Registers
---------

The register file is an AXI4-Lite slave with a 12-bit byte address and 32-bit data. It holds one write and one read
at a time. Every output of the slave is a register on ``cfg_clk``, gated only by the synchronized configuration reset,
so no output depends combinationally on an input and every output changes only at a rising edge of ``cfg_clk``. A
read is accepted with ``axi_arready`` when no read data is waiting, and its data follows in the next cycle. Every
access completes, whatever the pixel streams, the parameter load or the core domain do.

.. list-table::
   :header-rows: 1
   :widths: 12 16 12 8 52

   * - address
     - name
     - bits
     - access
     - description
   * - 0x000
     - ``CONTROL``
     - 0
     - W, R
     - write 1 to commit the programmed parameters (``COMMIT``); reads 1 while that load is pending (``PENDING``)
   * - 0x004
     - ``FOCUS``
     - 11:0
     - RW
     - focus disparity
   * - 0x008
     - ``GAIN``
     - 11:0
     - RW
     - radius gain, in 1/256
   * - 0x00C
     - ``THRESHOLD``
     - 11:0
     - RW
     - occlusion edge threshold on the disparity difference
   * - 0x100 + 4k
     - ``TABLE[k]``
     - 31:0
     - RW
     - coefficient entries 4k to 4k+3, entry 4k+b in byte b, for k = 0 to 15

Bits that are not listed read as zero and ignore writes. Every register resets to zero, and a table of zeros passes
pixels through unblurred.

The response is ``OKAY`` except in these cases, which return ``SLVERR``:

* a read or write of an address that is not listed (the write is ignored, the read returns zero)
* a write to ``FOCUS``, ``GAIN``, ``THRESHOLD`` or ``TABLE`` while ``PENDING`` is 1, which leaves the register unchanged

Software writes the parameters, writes ``COMMIT``, and polls ``PENDING`` until it reads 0 before it writes the next
set. A write of 0 to ``COMMIT``, or of 1 while ``PENDING`` is already 1, has no effect and returns ``OKAY``. After a
configuration reset, alone or together with a core reset, every read of ``CONTROL`` returns ``PENDING`` as 0 until the
next ``COMMIT`` is accepted, including the first read that the register file accepts after release.

Write handshake
---------------

``axi_awready`` and ``axi_wready`` come from one register and are always equal. The register rises at the end of a
cycle in which ``axi_awvalid`` and ``axi_wvalid`` are both high, no write response is waiting and the readies are
low, and it falls at the next edge. The write is accepted in the cycle in which both valids and both readies are
high, and its address, data and strobes are decoded from the ports in that cycle. The address and the data may come
in either order, and the readies wait for the later one. ``PENDING`` does not hold the readies, so a parameter write
while a load is pending is accepted as usual and answered with ``SLVERR``. The table follows a write whose valids
are both high from ``cfg_clk`` cycle n, with ``axi_bready`` high.

.. list-table::
   :header-rows: 1
   :widths: 10 22 22 14 32

   * - cycle
     - ``axi_awvalid``, ``axi_wvalid``
     - ``axi_awready``, ``axi_wready``
     - ``axi_bvalid``
     - event
   * - n
     - 1
     - 0
     - 0
     - both valids seen, no response waiting
   * - n + 1
     - 1
     - 1
     - 0
     - write accepted, registers and ``COMMIT`` act at the edge that ends the cycle
   * - n + 2
     - next write or 0
     - 0
     - 1
     - response offered on ``axi_bresp`` and taken
   * - n + 3
     - 1
     - 0
     - 0
     - cycle n of the next write
   * - n + 4
     - 1
     - 1
     - 0
     - next write accepted

Writes with the valids held high are therefore accepted every third cycle while ``axi_bready`` stays high. A
response that is held by ``axi_bready`` low holds the next write, which is accepted in the second cycle after the
response is taken.

The configuration reset clears the ready register, and the readies are also gated by the synchronized reset, because
a register that rises at the edge where the domain enters reset is cleared only at the next edge. No write is
accepted while the domain is in reset or in the first cycle after it, so a write whose valids are high at release is
accepted in the second cycle after release. A write accepted in the last cycle before the domain enters reset gets
no response.

Release 1.0 drove both readies combinationally from ``axi_awvalid`` and ``axi_wvalid`` and accepted a write in the
first cycle in which both were high. The AMBA AXI protocol specification (Clock and reset, Clock) does not allow a
combinational path from inputs to outputs, so release 1.1 registers the readies. A write takes one cycle more from
both valids to acceptance and to its response. Decode, response codes, the commit and ``PENDING`` rules and the read
channel are as in release 1.0.

Parameter commit
----------------

The programmed copy in the register domain is what software writes and reads back. The active copy in the core domain
is what filters the pixels. ``COMMIT`` sets ``PENDING`` in the cycle after the write is accepted. The core domain then
copies the whole programmed copy into the active copy in one ``core_clk`` cycle, at once if no tile is in progress,
otherwise once the coefficient unit has taken the last beat of the tile in progress. ``PENDING`` clears a few cycles
after the copy. A tile is in progress from the acceptance of its first beat until the coefficient unit has taken its
last. While a load waits, the first beat of the next tile is not accepted.

Every tile is therefore filtered with exactly one parameter set: the reset set (all zero) or a set that software
committed. The outcomes where requests meet are these:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - requests that meet
     - outcome
   * - ``COMMIT`` and the first beat of a tile in the same cycle, or in the cycles before ``PENDING`` reads 0
     - the order is free: the tile uses the old set or the new one, never a mixture, and every later tile uses the new
       one or a later one
   * - ``COMMIT`` in mid-tile
     - the tile finishes with the old set, the load follows its last beat, and the next tile uses the new set
   * - a parameter write while ``PENDING`` is 1
     - ``SLVERR``, the register keeps its value, and the pending load copies the set as it was committed
   * - a write and a read of one register accepted in the same cycle
     - the read returns the value before the write
   * - ``COMMIT`` while the core domain is in reset
     - ``PENDING`` stays 1 until the core domain leaves reset, and the load happens 4 ``core_clk`` cycles after
       release

Resets
------

Each reset is asserted asynchronously and passes a two-stage synchronizer of its own domain, which assertion and
release both cross, so every register of a domain enters and leaves reset on one clock edge. A reset must be held low
for at least 3 cycles of its domain's clock with that clock running. The first stage takes the pin at a rising edge
of the domain's clock and the second passes it on at the next, so the domain enters reset at the second rising edge
after the pin falls and leaves it at the second rising edge after the pin rises. A pin change less than 0.1 ns
before or after an edge may be taken by that edge or by the next one, which moves the domain's change one edge
earlier or later. While a domain is in reset its ready outputs and valid outputs are low, so no transfer is accepted
or offered. The through-bus is the exception. Its valid flops take the reset one edge later, so the beat in its output
stage when the bus enters reset still leaves in the first cycle of the reset.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - reset alone
     - effect
   * - ``core_rst_n``
     - Clears the input, coefficient unit, lanes, transpose control, output and the active parameters. Tiles in
       flight are lost and a tile cut at the output is not completed. After release, input beats are dropped until
       ``pix_in_first``, and the next output tile starts with ``pix_out_first``. The active copy holds the reset set
       (unblurred) until the next load. A request that the core domain had not yet copied when the reset came is
       loaded 4 cycles after release. A set copied just before the reset is lost with it, although ``PENDING`` can
       read 1 during the reset and 0 after it, so software commits again after every core reset. The register file
       and the through-bus are not affected.
   * - ``cfg_rst_n``
     - Clears the AXI4-Lite slave, the programmed copy and ``PENDING``. An access in progress is lost. The active
       copy keeps the set that it holds, so tiles go on unchanged. A load that was pending is dropped, or had already
       taken place, and either way the active copy holds one complete set.
   * - ``fabric_rst_n``
     - Clears the two through-bus valid flops one edge after the bus enters reset. The beat in the output stage
       leaves in the first cycle of the reset and the beat in stage 1 is dropped. From the second cycle
       ``through_out_valid`` is low, and ``through_in_valid`` is ignored until release. Pixel traffic and registers
       are not affected.

When both block resets are asserted together, the block is as after power-up once both have been released. The
through-bus cannot refuse a transfer, so neither block reset touches it.

Through-bus
-----------

Every beat with ``through_in_valid`` high leaves two ``core_clk`` cycles later on ``through_out_valid`` and
``through_out_data``, unchanged and in order. When ``through_out_valid`` is low, ``through_out_data`` holds the last
valid beat. The bus has exactly two register stages in the block and no flow control.

Scan
----

In ``shift`` mode ``scan_en`` is high and both clocks are driven with the 100 MHz scan clock. Every flop except the
reset synchronizers is on one of 16 chains, chains 0 to 14 on ``core_clk`` and chain 15 on ``cfg_clk``, from
``scan_in[n]`` to ``scan_out[n]``. The chains are stitched during layout, so their order is given by the netlist that
the layout writes. The chain flops have only an inverted output, so a chain may invert the data that it shifts.
