SCUPPER-CTU design review
=========================

The plan was reviewed before any design work, from the requirements and the plan alone. Each finding below was shown with a concrete case worked through the plan, and the plan was fixed before the RTL was written. Findings R1 to R12 come from the first review. R13 to R18 come from a second reading of the fixed plan against the interface, and R19 and R20 from a check of the floorplan and output figures while the specification was written. R21 to R26 come from a review of the changed power grid plan (denser M5 straps over the band, and the top's drop at the slices judged at their landings), and R27 to R30 from a review of a shorter clock tree for the top, each from the requirements and the changed plan alone. The shorter tree was not kept, so its findings that concern only its branch to the slices are left out, and R27 to R30 are those that hold for the kept tree too. The fixes stand in the SCUPPER-CTU specification and the SCUPPER-CTU interface.

Runs named ``test=...`` are runs of the top-level testbench, and every one of them passes on the RTL (commit 75d415c). The SCUPPER-CTU test plan gives the state of each run and script. A finding whose run has not been made is not covered until it is.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - high
     - With ``in_last`` allowed before row 128, an 8-row block whose last row is taken 8 cycles after a full block can start its read only when that block's 128-cycle read ends. Its first chunk leaves about 137 cycles after its last row, against 24.
     - Every block is exactly 128 rows. ``in_last`` on row 127 is a framing check that sets a sticky error, and the block still ends after row 127.
     - ``test=errors`` (wrong ``in_last`` rows, error flag, block length)
   * - R2
     - high
     - The bitmap store, addressed by block parity, had no term in ``in_ready``. With one nullable column per slice and ``out_ready`` low for 200 cycles, block k+2's bitmaps overwrite block k's unread ones. Small reverse blocks fail the same way.
     - An occupancy flag for each parity holds a block's first row or first beat while that parity still has bitmaps in the store.
     - ``test=stall`` and ``test=reverse`` (long ``out_ready`` stalls, every bitmap checked)
   * - R3
     - medium
     - The synchronous reset clears the registered ``in_ready`` only at the next edge, so a row taken at that edge is lost, because the logic behind the port is already in reset. ``apb_pready`` does the same on ``presetn``.
     - ``in_ready``, ``out_valid`` and ``apb_pready`` are gated with the raw reset of their domain, and the constraints bound that arc.
     - ``test=reset_core`` and ``test=reset_apb`` (each reset in mid-traffic)
   * - R4
     - medium
     - An APB reset of 3 ``pclk`` cycles while a schema write waits behind a 128-cycle commit lets the core later perform the old write and raise ``ack``, which ends the host's next access falsely. A short core reset makes the core redo a request that the APB side has already ended with an error.
     - Each side leaves reset waiting for the other side's signal to be low, the core drops a request whose ``req`` falls before it is served, and each reset's minimum length is derived in the specification.
     - ``test=reset_minimum`` (each reset alone and both together at the minimum length in every cycle of a crossing, then an access in the first cycle after release)
   * - R5
     - medium
     - "Row r is free once the previous block's last pass has read it" never holds in a slice without fields, so with 64-byte rows slices 2 and 3 hold ``in_ready`` low after two blocks.
     - A block with no pass over a row frees that row as it is written.
     - ``test=forward`` (64-byte and 32-byte rows at one row per cycle)
   * - R6
     - medium
     - A release that waits for idle read engines sees them through the slice and top registers, so each block's last row waits until about cycle 135, 94.8% of one row per cycle.
     - A predictive release from each slice's count of reads left (a registered flag at eight or fewer), with the row-progress interlock kept as a guard.
     - ``test=workload`` (1.000 row per cycle, every non-header word with L fields)
   * - R7
     - high
     - Word 0 of slice 1 with a 1-byte and a 7-byte field. Fed back in forward completion order, the 7-byte lane's window fills while the merged write still waits for the 1-byte field's first chunk behind it in the same slot, and the design deadlocks. Column-major order fails the same way.
     - The interface fixes the reverse input order (bitmaps first, then each slot's chunks in pass and row order), and the lanes of a pass write merged words in lockstep.
     - ``test=reverse`` (mixed widths in one word, checked against the model)
   * - R8
     - medium
     - Slice 1 with 128 chunks a block and slice 2 with 4. A producer that fills each slot back to back lets slice 2 take blocks 0 to 2 while slice 1 is still in block 0, the shared ``in_ready`` runs out of credits and no block completes.
     - Reverse input is block-aligned with ``in_last`` on the closing beat, and a beat that breaks this sets a protocol error.
     - ``test=reverse`` (unequal slot loads), ``test=errors`` (misaligned beats)
   * - R9
     - high
     - The slice was to be signed off on ``u_slice0``, which skips its header word and idles its read set and crossbars 32 of every 128 cycles, and the top would count every copy at that power.
     - The slice's power and IR come from ``u_slice1``.
     - ``make slice-copy-power``: ``u_slice1`` is within 0.01% of the hottest copy and ``u_slice0`` draws 19% less (run record Power of each slice copy); the slice's sign-off power and IR read ``u_slice1``
   * - R10
     - medium
     - Two offset 50 um grids put VDD and VSS bumps 35.4 um apart, twice the density that one 50 um grid allows.
     - One 50 um grid, VDD and VSS in a checkerboard.
     - the top's IR run with those bumps as sources (not run yet)
   * - R11
     - medium
     - Sign-off feeds a slice along its whole M6 pins while the top draws its current at its M7 landings, so the M6 drop between two landings (0.88% mid-span with one landing per 50 um) falls in neither level's figure.
     - The top's M7 strap pitch over the slices is fixed in the floorplan, and the slice's IR run is fed at the crossings.
     - the slice's IR run with those sources, before and after each grid change (not run yet)
   * - R12
     - low
     - The plan called slot 0 "exactly full with 64 nullable columns", which seemed unable to occur, because one pass per word allows at most 15L fields (45 at L = 3) and the output is then 98% full.
     - Text corrected to 98%, with no design change. R20 later showed that the original case can occur.
     - none needed
   * - R13
     - high
     - The power-virus rows alternated 0x55 and 0xAA by row, so every four-row read held 55, AA, 55, AA in the same positions. The read register and lane inputs never toggled, and the power and IR sign-off would rest on a quiet datapath.
     - Row polarity is row[0] XOR row[2], so successive reads alternate.
     - ``test=workload`` with the toggle probe (1.000 at slice 1's read register and 0.750 at its input register, run record Workload toggle rates)
   * - R14
     - high
     - Reverse chunks ordered by first row only, across the slice, deadlock when a slice has fields in several words. At L = 3 with words of 3, 3 and 2-byte fields, chunks of word 1 arrive while the lanes still need word 0's, and the windows hold only two chunks each.
     - Order by pass first (word, then each group of L entries), then by first row, ties in field-table order. L is readable in ``ID``.
     - ``test=reverse`` (3, 3 and 2 bytes in every word of one slice)
   * - R15
     - medium
     - A schema or mode commit during traffic had no defined first block, so rows already in the slices could be extracted under either schema.
     - Input stops at the next block boundary, earlier blocks drain, the tables load and input reopens with row 0 under the new schema.
     - ``test=commit``
   * - R16
     - medium
     - The release flag did not name its block. A read of block k stalled by ``out_ready`` could leave a flag that still described block k-1, row 127 of block k+1 was then taken early, and its first chunk waited behind most of block k's read, far past 24 cycles once ``out_ready`` rose.
     - The flag carries the parity of the block that it describes.
     - ``test=release`` (``out_ready`` stalled during a read, later blocks within 24 cycles)
   * - R17
     - medium
     - Scan capture (``test_mode`` = 1, ``scan_en`` = 0) is timed in neither constraint mode. Both domains then run on ``scan_clk`` through separate trees, and the APB-to-core paths become timed paths with unbalanced insertion delays, so hold may fail.
     - A project timing script in capture mode at both corners, including the crossings.
     - the capture timing script, which fails the top's stages after the clock tree and on the final layout on negative setup or hold slack in any group (final layout of commit 444da02: the crossings' hold met by 71.1 ps at FF, run record Bitmap-store hold and core reset crossing)
   * - R18
     - medium
     - Reverse mode could return stale bytes from the banks in row bytes that no field maps, and stale null flags in header bits of columns without a bitmap.
     - Unmapped bytes and header bits of non-nullable columns are zero, masked with the active schema at read-out.
     - ``test=roundtrip`` (reverse after a change to a sparse schema) and ``test=reverse``
   * - R19
     - medium
     - The plan placed slices 102 um wide at a 114 um step under M7 straps every 40 um per rail. 114 is not a multiple of 40, so each copy sees its M7 landings at other points, while the one slice IR run is fed at one set of points.
     - The slice keeps the width derived from its area (110.70 um), and the M7 pitch follows the slice pitch instead. Each rail has a strap every 20.448 um, one sixth of the 122.688 um pitch, so every copy has the same landings. The layout later halved it to one twelfth (10.224 um), which keeps that property.
     - the top's grid, which takes the pitch from the placed slices, and the slice's IR run fed at those landings (not run yet)
   * - R20
     - low
     - R12's count of at most 45 bitmaps assumes that only columns with a field are nullable. The nullable mask may name all 64 columns, so slot 0 can carry 32 bitmap beats beside slice 0's 96 chunks, 128 beats a block, and the output can be 100% full.
     - No design change. Slice 0's read stretches to at most 128 cycles, which still fits a block. The specification gives the corrected figures.
     - ``test=roundtrip`` (every byte covered, every column nullable)
   * - R21
     - high
     - Sign-off reads the top's drop at the slices at 15.3 mV, 2.19%, and with the slice's 0.597% that is 2.78%, or 3.48% at 1.25 times the load, over the 3%. A project check that judges the slices at their landings must not replace the sign-off's verdict. About 4.2 mV of the 15.3 mV is the run along the slice's own M6 pins from the nearest landing to the slice's centre, which the slice's own run already counts.
     - The top's IR row stays open in the pending list as a fault of the command, with its figures, and the project's check stands in only for the slices' nodes: the band's own cells must close under the command's figure. Giving the slice's abstract its supply pins only at the landings, as proposed, was tried on a scratch copy of the layout and rejected: the analysis ties all pin shapes of a block to one node, so the slices read 2.0 to 2.9 mV, below the 8.4 mV at the worst landing when each landing draws its share. That would hide drop.
     - ``make ir-feed`` and the top's whole run (run record Top IR drop)
   * - R22
     - medium
     - M5 straps every 2.7 um block about 17% of the M5 tracks (8.7% before), and 375 of the 2,168 stream pins stand on a strap's column (about 190 before). The routing cost was not measured.
     - None to the plan. The top was rebuilt with the change and routed with no router violation; the global route left 182 gcell edges over the adjusted capacity, each with free tracks, against 138 before.
     - the top's rebuild with the change (runs table, top, M5 every 2.7 um)
   * - R23
     - medium
     - The band height was sized with M4 and M6 tracks that the grid's via stacks and M6 straps partly block: 26.6 free tracks per um of height, not 36.5, so the 1,024 crossing wires take 52% of the free tracks, over the plan's 40%.
     - No change to the outline, which is frozen. The band is judged by the router's adjusted capacity, and every route of the top finishes without a violation.
     - the top's routes (runs table)
   * - R24
     - low
     - 2.7 um is 56.25 M5 tracks, so most straps stand off the M5 track grid and each blocks six tracks instead of five.
     - No change. A build with straps every 2.736 um, each centred on a track, routed with no router violation but left 571 gcell edges over the adjusted capacity against 182 at 2.7 um, with setup +3.3 against +3.8 ps, so 2.7 um stays.
     - the two rebuilds of the top (run record Top IR drop)
   * - R25
     - low
     - The band's worst point need not be on the pin edge: its south corners are 78 um from a bump of one rail, against 56 um along the pin span.
     - No change. Sign-off and the project's check judge every cell of the band, not only the pin edge.
     - the top's whole run
   * - R26
     - low
     - The plan did not say which supply the drop percentage is taken of. At the SS corner's 0.63 V, 1.6% is 10.08 mV, not 11.2 mV.
     - The specification states that power and drop are taken at the typical corner, 0.7 V, as sign-off takes them.
     - the specification, Power grid and IR
   * - R27
     - low
     - The clock tree settings outside the tools' folder passed bounds on clock-pin slew and skew that only the layout tool's tree builder takes, and the constraints described the clock muxes as OA222 cells, while the RTL instantiates AO22 cells by name.
     - The bounds stand in the tools' make include, and the comment names no cell.
     - both levels' rebuilds from these settings
   * - R28
     - medium
     - The slice port budgets (400 ps outside, 294 ps inside) leave out the 5% derates on the unshared clock paths on each side of the slice pin, about 40 ps at SS on a path from the top into a slice.
     - No change to the shares. The top's sign-off times every path into and out of the slices with the slices' views and the derates, and the flat timing script times them through the slices' netlists, at SS and FF.
     - the top's whole run (slack) and ``make flat-timing``
   * - R29
     - medium
     - ``out_ready`` drives the clock gates of the output skid, whose clock arrives earlier than the registers' by the gate's own delay, so the pin's real setup budget is about 175 to 215 ps, not the 374 ps of the table.
     - No change. The pin holds the top's worst setup in sign-off, which times the gate's clock as built.
     - the top's whole run (slack, clocks)
   * - R30
     - low
     - The tree is balanced at SS alone, and the slices' insertion delay scales differently from the top's tree between SS and FF, so the slices may be late at FF.
     - No change. Hold at FF between the slices and the top is timed in the top's sign-off with the slices' FF views and in the flat timing script with their netlists.
     - the top's whole run and ``make flat-timing``
