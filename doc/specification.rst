=========================
Helmond-OCE specification
=========================

Helmond-OCE is the octree geometry encoder of the lidar compression chip.
Each of its lanes takes the nodes of one octree slice in breadth-first order and returns the slice as an arithmetic-coded byte stream.
The block holds ``LANES`` identical lanes (2 in this implementation) and a shared part with a 32-bit AHB-Lite slave on its own clock, which loads each lane's parameters and laser table and reads its status.
The target is ASAP7 at 850 MHz at the slow corner (SS, 0.63 V, 100 C).

Ports, the node word, the output stream and the register map are given in the Helmond-OCE interface document.
Partitions, floorplan, clocks, power grid and budgets are given in the Helmond-OCE implementation document.

Coding
======

The coding rules below are normative.
The Python reference model implements them, and the testbench checks every output word of the RTL against the words that the model writes for each test case.

Geometry
--------

Coordinates are 14-bit unsigned integers.
A node at depth ``d`` (0 to 13) is a cube of side ``S = 2**(14-d)``, and its children have side ``S/2``.
The node word gives ``x``, ``y`` and ``z`` at full resolution.
The node's origin is that position with the ``14-d`` low bits cleared, and its centre is the origin plus ``H = S/2``.
Only a direct-coded node carries bits below its depth (the position of its point).
Every context is formed from the origin, so it uses only what a decoder already knows when it decodes the bin.

Children are numbered ``c = 4*xb + 2*yb + zb``, where ``xb``, ``yb`` and ``zb`` select the upper half of the node along each axis.
Bit ``c`` of the occupancy byte is set when child ``c`` holds a point.
The occupancy byte is never zero.

A node is planar along axis ``a`` when all its occupied children lie in one half along ``a``.
Its plane position along ``a`` is 1 when that half is the upper one.

Per-slice state
---------------

Each lane keeps the following state for the slice that it codes.
The slice-start sweep sets every item to the value given.

.. list-table::
   :header-rows: 1

   * - state
     - size
     - start value
   * - plane-probability tracker ``P[a]``, one per axis
     - 8 bits
     - 128
   * - planar buffer ``B[a][i]``, one per axis, ``i`` from 0 to 511
     - 16 bits: valid (bit 15), plane (bit 14), coordinate (bits 13 to 0)
     - 0
   * - probability ``Q[k]``, ``k`` from 0 to 511
     - 16 bits, probability that the bin is 0, in units of 2**-16
     - 32768
   * - coder ``low``
     - 33 bits
     - 0
   * - coder ``range``
     - 32 bits
     - 0xFFFFFFFF
   * - packer pending byte ``cache``, its valid flag and the run count ``run``
     - 8, 1 and 24 bits
     - 0, 0 and 0

Lane parameters
---------------

The parameters are registers of the lane (interface document, lane registers).
They can change only while the lane is idle, so they are constant over a slice.

.. list-table::
   :header-rows: 1

   * - parameter
     - use
   * - ``X0``, ``Y0``, ``Z0``
     - sensor position, 14 bits each
   * - ``NL``
     - number of lasers in the table, 0 to 64
   * - ``T[0..63]``
     - laser elevations, signed 16 bits, tangent of the elevation times 4096, sorted ascending over the first ``NL`` entries
   * - ``DMIN``
     - least depth at which a node can be direct-coded, 4 bits
   * - ``PTH``
     - planar eligibility threshold, 8 bits

Angular context
---------------

The angular context ``A`` of a node (0, 1 or 2) tells where the nearest laser above the node's centre crosses the node.
It is computed from the centre ``(cx, cy, cz)``::

    dx = cx - X0;  dy = cy - Y0;  dz = cz - Z0          # signed
    r  = max(|dx|, |dy|) + (min(|dx|, |dy|) >> 1)         # 15 bits unsigned
    key = dz * 4096                                      # signed
    L = 0
    for step in (32, 16, 8, 4, 2, 1):
        p = L + step - 1
        if p < NL and T[p] * r <= key:
            L = L + step
    if L >= NL:
        A = 0
    else:
        gap = T[L] * r - key
        if gap <= 0:
            A = 0
        elif gap < H * 2048:
            A = 1
        else:
            A = 2

``L`` is the laser index, the number of lasers at or below the centre, limited to 63 because the search has six steps.
With ``NL`` = 64 and every laser at or below the centre, the gap test gives ``A`` = 0.
``A`` is 1 when that laser passes within a quarter of the node's side above the centre.
All products are exact signed integers (16 by 16 bits into 32).

Direct coding
-------------

A node is eligible for direct coding when its depth is at least ``DMIN`` and its word's ``only_child`` bit is set (its parent has one occupied child).
The root has no parent, and the octree builder sends it with ``only_child`` 0.
Both are known to a decoder before the node is decoded.
An eligible node codes a direct flag, which is the word's ``direct`` bit.
A node whose ``direct`` bit is set but which is not eligible is coded as an ordinary node, and its position bits below its depth are ignored.

The octree builder sets ``direct`` only on an eligible node whose points all share one position, and it sends no descendant of a direct-coded node.
A direct-coded node then codes its duplicate bin (the word's ``dup`` bit, set when two points share the position) and the position of the point below the node's depth, from the highest bit to the lowest, in the order ``x``, ``y``, ``z`` at each bit.
These ``3*(14-d)`` position bins are equiprobable.
A direct-coded node leaves the trackers and the planar buffers unchanged.
Its ``occupancy`` field is not coded, and ``dup`` is ignored on every node that is not direct-coded.

Planar coding
-------------

Axis ``a`` of a node is eligible for planar coding when ``P[a] >= PTH``.
The planar buffer index of a node for axis ``a`` is built from the node's other two coordinates in node units (``u = coordinate >> (14-d)``)::

    axis x:  i = (uy mod 32) * 16 + (uz mod 16)
    axis y:  i = (ux mod 32) * 16 + (uz mod 16)
    axis z:  i = (ux mod 32) * 16 + (uy mod 16)

Entry ``i`` is held in bits 15 to 0 of word ``i >> 1`` of the axis's buffer when ``i`` is even, and in bits 31 to 16 when it is odd.

The plane context ``G[a]`` (0 to 4) of the node is 0 when the entry's valid bit is clear.
Otherwise it is ``1 + 2*far + plane``, where ``plane`` is the entry's plane bit and ``far`` is set when the distance between the node's origin along ``a`` and the entry's coordinate is larger than ``S``.

Every node that is not direct-coded updates the state for each axis, whether the axis is eligible or not::

    t = 256 if planar along a else 0
    P[a] = P[a] + ((t - P[a]) >> 4)                      # arithmetic shift, floor
    if planar along a:
        B[a][i] = valid 1, plane = plane position, coordinate = origin along a
    else:
        B[a][i] is unchanged

Node bins
---------

The bins of a node are coded in this order.

#. When the node is eligible for direct coding, the direct flag, context ``192 + d``.
   When the flag is 1, the duplicate bin (context 208) and the position bins follow, and the node ends.
#. For each axis ``a`` in the order x, y, z (``a`` = 0, 1, 2) that is eligible, the planar flag (1 when the node is planar along ``a``), context ``32 + 4*a + (P[a] >> 6)``.
   When the flag is 1, the plane position follows, context ``64 + 32*a + 8*Aa + G[a]``, where ``Aa`` is ``A`` for the z axis and 0 for the others.
#. The occupancy bits of the children ``c`` = 0 to 7 that are not excluded.
   A child is excluded when some eligible axis has a planar flag of 1 and the child lies in the other half along that axis.
   The last child that is not excluded is not coded when every occupancy bit coded before it in this node was 0, because it must then be 1.
   The context is ``n*8 + A*2 + zb``, where ``n`` is the number of occupancy bits of value 1 coded so far in this node, saturated at 3, and ``zb`` is bit 0 of ``c``.

Contexts 0 to 208 are used.
The rest of the 512 probabilities keep their start values.
Every node has at least five bins, so the next node's reads of the trackers and planar buffers are never waited for at one bin per cycle.
The model asserts this minimum on every test case.

Arithmetic coder
----------------

Each bin is coded with a probability ``q`` of being 0.
A bin with a context uses ``q = Q[k]`` and updates ``Q[k]``.
An equiprobable bin uses ``q = 32768`` and updates nothing::

    bound = ((range >> 16) * ((q >> 6) | 1)) << 6
    if bin == 0:
        range = bound
        Q[k] = Q[k] + ((65536 - Q[k]) >> 4)
    else:
        low = low + bound
        range = range - bound
        Q[k] = Q[k] - (Q[k] >> 4)
    while range < 2**24:
        range = range << 8
        shift()

``bound`` lies strictly between 0 and ``range``, and ``range`` never falls below 2**14, so a bin renormalizes at most twice.

``shift()`` passes the top byte of ``low`` to the packer, which resolves carries with the pending byte and a count of 0xFF bytes::

    def shift():
        if low < 0xFF000000 or low >= 2**32:
            carry = low >> 32
            if cache_valid:
                emit((cache + carry) & 0xFF)
            repeat run times:
                emit((0xFF + carry) & 0xFF)
            run = 0
            cache = (low >> 24) & 0xFF
            cache_valid = 1
        else:
            run = run + 1
        low = (low & 0x00FFFFFF) << 8

After the slice's last bin the coder calls ``shift()`` five times (the flush).
The byte left in ``cache`` after the flush is not emitted.
The fifth shift of the flush always resolves, so every slice emits at least one byte.
The emitted bytes are packed into 32-bit words, first byte in bits 7 to 0.
The slice's last word carries ``code_last`` and its number of valid bytes less one in ``code_bytes``, and its unused bytes are 0.

A slice of at most 2**17 nodes keeps ``run`` within its 24 bits, because each node has at most 44 bins and each bin shifts at most twice.

Lane operation
==============

Slice control
-------------

A lane is enabled by its control register.
An enabled lane that has no slice in flight first sweeps its state (256 cycles with ``node_ready`` low), then accepts nodes until it has accepted a word with ``last`` set.
It then stops accepting, and waits until the slice's last word has left on ``code_*``.
If the lane is still enabled it sweeps again and accepts the next slice.
If the enable has been cleared it becomes idle, and the status register says so.
Clearing the enable never cuts a slice short.
A slice is in flight from the acceptance of its first word until its last word has left on ``code_*``.
A lane whose enable is cleared before it accepts a slice's first word becomes idle at once.

``node_ready`` is 0 in idle, sweep and drain, and in run once the slice's last word has been accepted, so the next slice's first word waits at the input port.
It is not decoded until the sweep that follows, so a laser table loaded while the lane is idle applies to the whole of the next slice.

Units and pipeline
------------------

The units run west to east.

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - job
   * - node input
     - ``oce_node_input``
     - input skid buffer, slice control and sweep
   * - prefetch
     - ``oce_prefetch``
     - origin, centre, buffer indices, direct eligibility
   * - angular
     - ``oce_angular``
     - laser table and laser search, angular context
   * - planar
     - ``oce_planar``
     - trackers, planar buffers with bypass, plane contexts, eligibility and the node's bin list
   * - direct
     - ``oce_direct``
     - direct-coded node bins
   * - bin sequencer
     - ``oce_bin_sequencer``
     - emits the node's bins in order with their contexts, bin queue
   * - coder
     - ``oce_coder``
     - context store with bypass, range update and renormalization, flush
   * - packer
     - ``oce_packer``
     - carry resolution, output FIFO, word assembly
   * - lane registers
     - ``oce_lane_regs``
     - configuration and status port

Everything that depends on the node alone is computed in the prefetch and angular pipeline, which takes as many stages as timing needs.
The search compares each table entry with ``floor(key / r)``, which is exact for integers and ``r`` > 0, so the pipeline holds two restoring dividers in place of seven multipliers.
A read of a ``LASER`` register borrows the search's table multiplexers and holds the prefetch pipeline for one cycle.
The planar loop reads a node's three buffer entries, forms its contexts and its updates, writes the merged words back in the cycle after the compare, and reads the next node's entries no more than 5 cycles after its own read.
A write-back register for each buffer holds the last word written and is matched on the 8-bit word address, so a read of a word whose write is still in flight returns the new word.
The trackers are flops updated at the end of a node's compare cycle, which the next node's compare always follows, so they need no bypass.

The prefetch and angular pipeline has 13 stages and takes one node a cycle.

.. list-table:: Prefetch and angular pipeline
   :header-rows: 1

   * - stage
     - work
   * - 1
     - node centre, ``|dx|``, ``|dy|``, ``dz``
   * - 2
     - ``r``, the two dividends and their signs
   * - 3
     - overflow test, quotient bits 14 and 13
   * - 4 to 9
     - quotient bits 12 to 1, two a stage
   * - 10
     - quotient bit 0, both quotient bounds
   * - 11
     - search steps 32, 16 and 8 against fixed table entries
   * - 12
     - steps 4 and 2 within the chosen group of 8 entries
   * - 13
     - step 1, then ``A``; the node record (origin, indices, eligibility, direct) is registered

In the planar loop an access in cycle n is taken by the macro at the edge that ends cycle n.

.. list-table:: Planar loop
   :header-rows: 1

   * - cycle
     - node N
     - node N+1
     - buffer port
   * - 0
     - issue: the record is taken and word ``i >> 1`` of each buffer is read
     -
     - read N
   * - 1
     - macro output, bypass select (match decided from registers), half select, register
     - issue held
     - idle
   * - 2
     - compare: ``G``, eligibility, the node's bin list, merged words and next tracker values; at the edge the node enters the node queue, the merged words the write-back registers and the trackers their new values
     - issue; the macro returns the old word
     - read N+1
   * - 3
     - write-back of the merged words
     - the write-back register matches N's word, so N's update is seen
     - write N
   * - 4
     -
     - compare with N's entries and trackers
     - next read

The turnaround from one node's read to the next node's read is 2 cycles, or 4 when the next node arrives after cycle 2, because cycle 3 then holds the write.
A read is issued only when the node queue can take the node, so the loop never stops inside a node.
An assertion in the RTL holds the turnaround within 5 cycles.

.. list-table:: Coder loop (bin accepted in cycle t)
   :header-rows: 1

   * - cycle
     - stage
     - work
   * - t
     - accept
     - the context store reads word ``context >> 2`` at the edge (no read for equiprobable or flush items), and the bin is registered
   * - t+1
     - select
     - macro output, 16-bit lane by ``context mod 4``, bypass; equiprobable bins take 32768; the multiplier factors are registered
   * - t+2
     - code
     - ``range`` and ``low`` shifted by the previous bin's pending renormalization, ``bound`` by a carry-save tree and a prefix adder, new ``range``, ``low`` and shift count registered; the updated probability is written to the macro at the edge
   * - t+3
     - event
     - the shift events go to the packer, which resolves them and pushes one FIFO item at the edge

A bin accepted at t-1 writes its probability at the edge that ends t+1, after bin t's read, so bin t takes it from the adder output.
A bin accepted at t-2 writes at the edge that ends t, the edge of bin t's read, so bin t takes it from the last-write register.
Earlier writes are in the macro before the read.

The bin sequencer hands bins to the coder over a valid/ready bin queue.
A bin carries its value, its 9-bit context, an equiprobable flag, and a flush marker for the end of the slice.
The coder reads each probability two cycles before it codes the bin, into a register.
A bypass returns a probability written by a bin accepted one or two cycles earlier, including one written at the same edge as the read, so the range update and renormalization start from registers and fit one cycle.
The loop needs LVT cells to fit 1176 ps at the slow corner.
The context store (``fakeregfile_128x64``) holds four probabilities a word and has a bit-wise write mask, so each update writes one probability.

The packer keeps the pending byte and the 0xFF run as a count, and its FIFO holds resolved items.
Its registered almost-full flag keeps a free entry for every item that the bins already accepted by the coder, and the flush, can still produce, so backpressure on ``code_ready`` stops the coder without loss and the planar loop stops at a node boundary.
A FIFO entry holds all that one shift event resolves (the pending byte with its carry, the run, and the next byte), so a bin makes at most one entry.
A run of N bytes of 0xFF or 0x00 takes N cycles to leave the packer, which is the only case in which a free output slows the coder.

Memories
--------

.. list-table::
   :header-rows: 1

   * - memory
     - macro
     - per lane
     - use
   * - planar buffer
     - ``fakeram7_256x32``, one port
     - 3
     - 512 entries of 16 bits, two to a word
   * - context store
     - ``fakeregfile_128x64``, one read and one write port, bit-wise write mask
     - 1
     - 512 probabilities of 16 bits, four to a word

Both are used through wrappers (``oce_sram_256x32``, ``oce_regfile_128x64``).
The project's own models of the two macros replace the kit's, which OR a write into the array.
A read of a word that is written on the same edge returns the old word, in both macros.
The wrappers hold the chip enable and write enable low while ``scan_en`` is 1.

Clock-domain bridge
-------------------

Register transfers cross from ``hclk`` to ``core_clk`` and back over a request and acknowledge pair, each through a two-flop synchronizer.
The held address, lane select, write data, read data and error registers have no reset, and are loaded only while the other side cannot sample them.
The request, acknowledge and link flags are reset by their own domain.
After its own reset each side stays down until the other side has echoed the down state, and it starts traffic only after the other side has echoed the up state.
A one-cycle reset of either domain can therefore never make an old acknowledge answer a new request, so a transfer in flight either completes with its own address and data or is dropped.
The core side treats the link as up only after the echo and the request line have both been low for three cycles, because two synchronizers launched on one edge can resolve up to two cycles apart.
There is one reset synchronizer for each lane, clocked by the lane's clock, and one for the shared logic.

RTL freeze
==========

The RTL is frozen at commit c380082 (``rtl/``, with ``LANES`` = 2).
The outline that 53% utilization gives for a 1.4:1 rectangle, taller than wide, from the cell and SRAM area measured on the placed levels of that RTL (9,818.3 um2 in all), is:

.. list-table::
   :header-rows: 1

   * - outline
     - width (um)
     - height (um)
   * - die
     - 117.18
     - 163.08
   * - core
     - 115.02
     - 160.92
   * - lane partition ``oce_lane``
     - 108.00
     - 71.82

The derivation is given in the Helmond-OCE implementation document, under Outline.
A later change to the RTL needs a reason from a report, a review finding or a failing test, given in its commit, and CI runs the coverage check from the freeze on.
The top's AHB-Lite slave changed once after the freeze, in commit 373a0ca, so that ``hreadyout`` and ``hresp`` are driven from registers and ``hresetn`` takes the AHB-Lite input budget (Helmond-OCE design review, DR-28).

Three-lane derivative
=====================

The derivative ``helmond_oce_3l`` is the frozen RTL with ``LANES`` = 3.
The thin module ``helmond_oce_3l`` (``rtl/top3l/helmond_oce_3l.sv``) instantiates ``helmond_oce`` with three lanes and adds no logic, so its node stream is 192 bits wide and its code stream 96 bits.
Each lane is the hardened ``oce_lane`` cell of the level ``oce_lane_3l``, whose outline, floorplan, grid, chains and tree differ from the two-lane block's cell of the same name.
In shift, both clock pins of lane K take ``scan_clk_K``, and the lane's 8 chains (scan ports 0 to 7) form chains 8K to 8K + 7 of the top, with its scan ports 8 to 11 tied off.
The block's throughput is three bins per ``core_clk`` cycle, 2.55 Gbins/s at 850 MHz.

The outline follows the rule above, 53% utilization of a 1.4:1 core, taller than wide, over the cells of both levels and the 12 SRAMs as placed with scan flops and chains (3,448.4 um2 of cells in the lane and 283.1 um2 in the top, 27,606 um2 of core in all).

.. list-table::
   :header-rows: 1

   * - outline of the derivative
     - width (um)
     - height (um)
   * - die
     - 142.56
     - 198.72
   * - core
     - 140.40
     - 196.56
   * - lane partition ``oce_lane_3l``
     - 133.38
     - 58.86

Release 1.0
===========

Release 1.0 is built from commit 26c9fcb, with the lane of run lane-close-2 and the top of run top-close-5.
Both levels give ``SIGNOFF PASS`` with the release bars, and the figures against this specification are:

.. list-table::
   :header-rows: 1

   * - requirement
     - limit
     - release 1.0
     - run
   * - clock at SS, every mode
     - 850 MHz
     - setup +20.6 ps (lane), +147.9 ps (top), +19.9 ps (flat)
     - lane-close-2, top-close-5
   * - hold at FF, every mode
     - 0 ps
     - +10.6 ps (lane), +4.6 ps (top), +8.3 ps (flat)
     - lane-close-2, top-close-5
   * - ``core_clk`` insertion delay
     - 350 ps at every corner
     - 314.4 ps (SS), 244.8 ps (TT), 206.3 ps (FF)
     - top-close-5
   * - ``core_clk`` skew
     - 80 ps at every corner
     - 58.2 ps (SS), 59.7 ps (TT), 62.4 ps (FF)
     - top-close-5
   * - throughput of a lane
     - 980 bins per 1000 cycles
     - 999.3
     - bench run workload
   * - static IR drop at 1.25 times the larger workload
     - 3% per rail
     - 0.964%
     - ir-release
   * - hold buffers
     - under 8% of cell area
     - 7.6%
     - top-close-5
   * - SLVT cells
     - at most 32%
     - 18.8%
     - top-close-5
   * - scan chains
     - 24 within 5% of each other
     - 360 or 361 flops each
     - top-close-5
