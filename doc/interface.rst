=====================
Helmond-OCE interface
=====================

This document gives what is seen at the ports and registers of ``helmond_oce`` and of its lane partition ``oce_lane``.
The coding of a slice is defined in the Helmond-OCE specification.

Top-level ports
===============

``LANES`` is 2.
Lane ``K`` owns bit ``K`` of each one-bit group and the ``K``-th field of each bus.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - function
   * - ``node_valid``
     - in
     - LANES
     - core_clk
     - west
     - node word valid
   * - ``node_ready``
     - out
     - LANES
     - core_clk
     - west
     - lane accepts the node word
   * - ``node_data``
     - in
     - 64 x LANES
     - core_clk
     - west
     - node word
   * - ``code_valid``
     - out
     - LANES
     - core_clk
     - east
     - output word valid
   * - ``code_ready``
     - in
     - LANES
     - core_clk
     - east
     - consumer accepts the output word
   * - ``code_data``
     - out
     - 32 x LANES
     - core_clk
     - east
     - output word, first byte in bits 7 to 0
   * - ``code_last``
     - out
     - LANES
     - core_clk
     - east
     - last word of a slice
   * - ``code_bytes``
     - out
     - 2 x LANES
     - core_clk
     - east
     - valid bytes less one, in the last word of a slice (3 in every other word)
   * - ``core_clk``
     - in
     - 1
     -
     - south
     - lane clock, 850 MHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - south
     - lane reset, active low
   * - ``hclk``
     - in
     - 1
     -
     - south
     - AHB-Lite clock, 400 MHz
   * - ``hresetn``
     - in
     - 1
     - hclk
     - south
     - AHB-Lite reset, active low, asserted asynchronously and released synchronously to ``hclk``
   * - ``hsel``, ``haddr[15:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hwdata[31:0]``, ``hready``
     - in
     -
     - hclk
     - south
     - AHB-Lite slave inputs
   * - ``hrdata[31:0]``, ``hreadyout``, ``hresp``
     - out
     -
     - hclk
     - south
     - AHB-Lite slave outputs
   * - ``scan_clk_0``, ``scan_clk_1``, ``scan_clk_2``
     - in
     - 1 each
     -
     - south
     - shift clocks of groups 0, 1 and 2
   * - ``test_mode``
     - in
     - 1
     - static
     - south
     - 1 in scan shift and capture
   * - ``scan_en``
     - in
     - 1
     - shift clocks, ``core_clk`` in capture
     - south
     - 1 in scan shift
   * - ``scan_in[23:0]``, ``scan_out[23:0]``
     - in, out
     - 24 each
     - shift clocks
     - south
     - scan chains, chain ``C`` in group ``C / 8`` (table below)

Every port is synchronous to the clock given, and the handshakes are ordinary valid/ready: a word moves at an edge of ``core_clk`` where both are 1, and a valid word is held unchanged until it moves.
``scan_in`` is held at 0 and ``test_mode`` and ``scan_en`` at 0 in functional operation.
In scan capture (``test_mode`` 1, ``scan_en`` 0) every register is clocked by ``core_clk`` and ``hclk`` is stopped, so the AHB-Lite ports and ``hresetn`` are sampled on ``core_clk`` edges, and ``scan_out`` shows the last register of each chain.

.. list-table:: Scan chains
   :header-rows: 1

   * - top chains
     - shift clock
     - lane
     - lane chains
   * - 0 to 7
     - ``scan_clk_0``
     - 0
     - 0 to 7 (``core_clk`` pin)
   * - 8 to 15
     - ``scan_clk_1``
     - 1
     - 0 to 7 (``core_clk`` pin)
   * - 16 to 19
     - ``scan_clk_2``
     - 0
     - 8 to 11 (``array_clk`` pin)
   * - 20 to 23
     - ``scan_clk_2``
     - 1
     - 8 to 11 (``array_clk`` pin)

Each top chain continues from its lane chain into a segment of the shared registers, which shift on ``scan_clk_0``.

Node word
=========

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 7:0
     - ``occupancy``
     - occupied children; for a direct-coded node, the child that holds the point
   * - 21:8
     - ``x``
     - origin along x; for a direct-coded node, the point's x
   * - 35:22
     - ``y``
     - as ``x``, along y
   * - 49:36
     - ``z``
     - as ``x``, along z
   * - 53:50
     - ``depth``
     - 0 to 13
   * - 54
     - ``direct``
     - the node is direct-coded: all its points share the position in ``x``, ``y``, ``z``
   * - 55
     - ``dup``
     - two points share that position (direct-coded node only)
   * - 56
     - ``only_child``
     - the node's parent has one occupied child
   * - 57
     - ``last``
     - last node of the slice
   * - 63:58
     -
     - 0, ignored

The nodes of a slice arrive in breadth-first order, and ``depth`` never falls within a slice.
A slice can start at a node of any depth.
A slice holds at most 2**17 nodes.

Output stream
=============

The lane packs the coded bytes of a slice into words, first byte in bits 7 to 0.
Every word but the last of a slice has ``code_bytes`` 3 and ``code_last`` 0.
The last word has ``code_last`` 1 and ``code_bytes`` one less than its valid bytes, and its other bytes are 0.
A slice always gives at least one word.

Register map
============

Only word transfers (``hsize`` 2) at word-aligned addresses are supported.
Every other transfer, an address not listed, a write to a read-only register, a lane at or above ``LANES``, and the writes marked idle-only while the lane is not idle get an ERROR response and change nothing.

.. list-table::
   :header-rows: 1

   * - address
     - register
   * - 0x0000 + 0x400 * K
     - lane ``K`` registers, offsets below
   * - 0x1000
     - ``ID``, read-only, 0x0CE0_0101 from release 1.3 (0x0CE0_0100 in releases 1.0 to 1.2)
   * - 0x1004
     - ``LANES``, read-only, number of lanes

.. list-table:: Lane registers
   :header-rows: 1

   * - offset
     - register
     - access
     - reset
     - fields
   * - 0x000
     - ``CTRL``
     - read-write, any time
     - 0
     - bit 0 ``enable``
   * - 0x004
     - ``STATUS``
     - read-only
     - 0x1
     - exactly one of bit 0 ``idle``, bit 1 ``sweep``, bit 2 ``run`` (from the end of the sweep until the slice's last node word has left the input buffer) and bit 3 ``drain`` (from then until the slice's last output word has left) is set
   * - 0x008
     - ``ORIGIN_XY``
     - read-write, idle only
     - 0
     - bits 13:0 ``X0``, bits 29:16 ``Y0``
   * - 0x00C
     - ``ORIGIN_Z``
     - read-write, idle only
     - 0
     - bits 13:0 ``Z0``
   * - 0x010
     - ``PARAMS``
     - read-write, idle only
     - 0x00C0_0F00
     - bits 6:0 ``NL`` (values above 64 read as written and act as 64), bits 11:8 ``DMIN``, bits 23:16 ``PTH``
   * - 0x020
     - ``NODES``
     - read-only
     - 0
     - nodes accepted, modulo 2**32
   * - 0x024
     - ``BINS``
     - read-only
     - 0
     - bins coded, modulo 2**32
   * - 0x028
     - ``WORDS``
     - read-only
     - 0
     - output words delivered, modulo 2**32
   * - 0x02C
     - ``SLICES``
     - read-only
     - 0
     - slices whose last word has been delivered, modulo 2**32
   * - 0x030
     - ``SLICE_BYTES`` (from release 1.3)
     - read-only
     - 0
     - bits 23:0, coded bytes of the last slice counted by ``SLICES``
   * - 0x100 + 4 * i
     - ``LASER[i]``, i from 0 to 63
     - read-write, idle only
     - 0
     - bits 15:0 ``T[i]``, signed

Unused register bits read as 0 and are ignored on write.
A lane is idle when its enable is 0 and it has no slice in flight.

Slice length
------------

``SLICE_BYTES`` is available from release 1.3 on.
It gives the length in bytes of the last slice whose last word has been delivered, so that a logger can write a slice header without counting words.
Every word of a slice but the last adds 4, and the last word adds ``code_bytes`` + 1.
The register takes the slice's length at the same ``core_clk`` edge at which ``SLICES`` counts the slice, so the two registers always describe the same slice.
Until the first slice has been delivered after a lane reset, it reads 0.

A slice holds at most 2**17 nodes, each node codes at most 44 bins, and a bin shifts at most twice.
With the five shifts of the flush, and less the byte left in ``cache``, a slice is at most 11,534,340 bytes long.
The length therefore fits in 24 bits, and bits 31:24 read 0.
The flush alone shifts five times and only the byte left in ``cache`` is kept back, so a slice is at least 4 bytes long, and a one-word slice reads 4.

``SLICES`` and ``SLICE_BYTES`` are read in two transfers.
To read them as a pair, software reads ``SLICES``, then ``SLICE_BYTES``, then ``SLICES`` again.
When both ``SLICES`` reads are equal, ``SLICE_BYTES`` holds the length of the slice with that count.
Otherwise a further slice was delivered between the reads, and the three reads are repeated.
The 256-cycle sweep that starts every slice keeps two slices' last words at least 256 ``core_clk`` cycles apart.
When the reads follow each other with no idle cycle or other transfer between them, the lane reads its register for each transfer at most 8 ``hclk`` cycles plus 11 ``core_clk`` cycles after it read it for the transfer before, which is one data phase with the wait states given under AHB-Lite transfers.
The six reads of a try and its repeat then lie within 40 ``hclk`` cycles plus 55 ``core_clk`` cycles, at most 255 ``core_clk`` cycles while ``hclk`` runs at no less than a fifth of ``core_clk``'s frequency.
The slice that tore the first try was counted after its first read, so the next slice is counted after the repeat's last read, and a repeat is needed at most once.
With a slower ``hclk``, or with other transfers between the reads, more repeats can be needed, and the two ``SLICES`` reads still tell a good pair from a torn one.

AHB-Lite transfers
==================

A transfer to a lane register is carried to the lane's ``core_clk`` domain and back, so its data phase has wait states, at most 7 ``hclk`` cycles plus 11 ``core_clk`` cycles of them once the bridge is linked.
A transfer to ``ID`` or ``LANES`` completes with one wait state.
IDLE and BUSY transfers get a zero-wait OKAY.
An ERROR response takes two cycles, as AHB-Lite requires.
``hreadyout`` is 1 and ``hresp`` 0 from the first ``hclk`` edge while ``hresetn`` is asserted, and both come straight from registers.

The slave captures an address phase whenever ``hsel``, ``hready`` and a NONSEQ or SEQ transfer meet at an ``hclk`` edge, including the first edge after ``hresetn`` rises, whatever drives ``hready``.

Lane partition ports
====================

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - function
   * - ``node_valid``, ``node_ready``, ``node_data``
     - in, out, in
     - 1, 1, 64
     - west
     - node stream
   * - ``code_valid``, ``code_ready``, ``code_data``, ``code_last``, ``code_bytes``
     - out, in, out, out, out
     - 1, 1, 32, 1, 2
     - east
     - output stream
   * - ``core_clk``
     - in
     - 1
     - south, middle
     - lane clock (in scan shift, the lane's own shift clock)
   * - ``array_clk``
     - in
     - 1
     - south
     - clock of the laser table and the output FIFO (``core_clk`` in func and capture, ``scan_clk_2`` in scan shift)
   * - ``core_rst_n``
     - in
     - 1
     - south
     - synchronous reset, active low
   * - ``cfg_valid``, ``cfg_write``, ``cfg_addr[7:0]``, ``cfg_wdata[31:0]``
     - in
     -
     - south
     - register request, ``cfg_addr`` is the word offset
   * - ``sts_valid``, ``sts_error``, ``sts_rdata[31:0]``
     - out
     -
     - south
     - register response
   * - ``scan_en``, ``scan_in[11:0]``, ``scan_out[11:0]``
     - in, in, out
     -
     - south
     - scan enable and the lane's 12 chains, 0 to 7 on ``core_clk`` and 8 to 11 on ``array_clk``

``cfg_valid`` is a one-cycle request, and the next request comes only after the response.
The lane answers with a one-cycle ``sts_valid`` within 4 cycles, with ``sts_error`` set where the register map calls for ERROR.
Every ``cfg_*`` and ``sts_*`` signal is registered at both ends.

Requests that meet
==================

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - write to ``LASER``, ``ORIGIN_*`` or ``PARAMS`` while the lane is not idle
     - ERROR, nothing written
   * - ``CTRL.enable`` cleared while a slice is in flight
     - the slice completes and its last word leaves, then ``STATUS.idle`` is set
   * - ``CTRL.enable`` set while the lane drains a slice
     - the lane sweeps and starts the next slice without becoming idle
   * - next slice's first word present while the previous slice drains
     - the word waits, undecoded, until the sweep that starts its slice; laser table and parameters written while the lane is idle apply to the whole slice
   * - read of a counter in the cycle that it changes
     - either value, the order is free
   * - ``SLICES`` and ``SLICE_BYTES`` read in two transfers while a slice's last word is delivered
     - each read gives either value, the order is free; the pair read under `Slice length`_ tells the two apart
   * - write to ``SLICE_BYTES``
     - ERROR, nothing changes
   * - ``core_rst_n`` asserted in mid-slice
     - ``SLICES`` and ``SLICE_BYTES`` are cleared with the slice in flight, and the bytes already delivered of that slice are counted nowhere
   * - ``CTRL.enable`` cleared in mid-slice
     - the slice completes, and ``SLICE_BYTES`` takes its length when its last word is delivered, at the edge at which ``SLICES`` counts it
   * - back-to-back slices
     - ``SLICE_BYTES`` holds each slice's length from the edge at which ``SLICES`` counts it until the next slice is counted; the next slice's words are not counted into it
   * - one-word slice
     - ``SLICE_BYTES`` is the word's ``code_bytes`` + 1, which is 4, because a slice is at least 4 bytes long
   * - largest slice
     - ``SLICE_BYTES`` is the slice's full length, at most 11,534,340, without wrapping
   * - read and write of one planar-buffer or context-store word at one edge
     - the macro returns the old word; the lane's bypass registers give the new one to every reader that needs it
   * - ``hresetn`` asserted while a lane transfer is in flight
     - the transfer either completes in the lane with its own address and data or is dropped; no other transfer follows; the master sees no response
   * - ``core_rst_n`` asserted while a lane transfer is in flight
     - ERROR, unless the lane had answered the transfer before the reset reached the bridge, in which case OKAY; either way the lane's registers take their reset values
   * - any lane transfer while ``core_rst_n`` is asserted or its release has not reached the bridge
     - ERROR, possibly after OKAY wait states, nothing written
   * - any lane transfer while ``core_clk`` is stopped
     - ERROR, or wait states until ``core_clk`` runs and then the outcome above. Software accesses the lane registers only while ``core_clk`` runs.

Resets
======

``core_rst_n`` and ``hresetn`` are independent.
Each is asserted asynchronously.
``core_rst_n`` is released through two-flop synchronizers, one for each lane on the lane's clock and one for the shared logic.
``hresetn`` is released by the system synchronously to ``hclk``, and the AHB-Lite slave uses it directly.
No port accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1

   * - reset alone
     - effect
   * - ``core_rst_n``
     - ``node_ready`` and ``code_valid`` fall at once, without a clock edge, and stay 0 until the lanes' registers have left reset. Every lane register, counter, laser table and slice in flight is cleared, and every lane is idle with ``enable`` 0. Lane transfers get ERROR until the release has reached the bridge, at most 7 ``core_clk`` cycles plus 7 ``hclk`` cycles after ``core_rst_n`` rises, and are then held with wait states while the bridge links up. ``ID`` and ``LANES`` still answer.
   * - ``hresetn``
     - ``hreadyout`` is 1 and ``hresp`` 0 from the first ``hclk`` edge in reset. The slave and the hclk side of the bridge return to idle. Lanes keep coding, and their registers, tables and enables are kept. A lane transfer in the first cycles after the release is held with wait states while the bridge links up again (about ten ``hclk`` cycles), then completes.

In scan shift and capture (``test_mode`` 1) the synchronizer is bypassed and ``core_rst_n`` drives the lanes' reset directly.
