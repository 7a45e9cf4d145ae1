Hand-off views of r14b
======================

1. Run
------

The hand-off set was built from the r14b result folder into a build folder
of its own, with the sealed GDS taken as r14b's finish stage wrote it::

  make handoff-files BUILD=<build folder> FLOW_RESULTS=<r14b results>

The last run took 6 min 1 s of wall time with two jobs, each OpenROAD or
OpenSTA session on one thread, beside a place-and-route run. The six timing
models took 1.3 to 1.9 minutes each, two at a time, the chip views 7 s and
the netlist read-back 53 s. The log gave::

  chip_views: .../qbox_chip_leads.csv (71 pads, 71 bond pads)
  chip_views: .../qbox_chip.lef (47 pins, 71 ports, 114 TopMetal2 obstructions)
  chip_views: .../qbox_chip.v, .../qbox_chip_pg.v (14 physical-only masters left out)
  LEADS PASS: 80 leads, 71 pads as in the lead table
  timing_model: .../qbox_chip_func_slow_1p08V_125C.lib
  ...
  handoff: 24 files in .../handoff

The read-back lines that the target prints follow. The slacks are those of
spi_mosi (setup, hold) and spi_miso (setup, hold) against each func-mode
model, with a 10 MHz host and 10 pF on spi_miso::

  9.524 49.760 7.669 57.056  readback: model qbox_chip_func_slow_1p08V_125C.lib times spi_mosi and spi_miso
  9.737 49.821 10.432 54.184 readback: model qbox_chip_func_typ_1p20V_25C.lib times spi_mosi and spi_miso
  9.877 49.863 11.848 52.766 readback: model qbox_chip_func_fast_1p32V_m40C.lib times spi_mosi and spi_miso
  readback: abstract 3240.000 x 3240.000 um, 47 pins, 71 ports, 120 obstructions
  Found 58 unannotated drivers.
  Found 0 partially unannotated drivers.
  worst slack max 0.068
  worst slack min -0.152
  readback: qbox_chip.v with qbox_chip_slow_1p08V_125C.spef

The netlist with its slow SPEF and the func constraints reads the same
worst setup (+0.068 ns) and hold (-0.152 ns) as the sign-off's timing of
r14b. The 58 unannotated drivers are the 13 input ports and the pad pins of
the 10 output pads and the 24 analog pads, whose nets join the bond pad
inside the kit's cells and carry no drawn wire, u_phy2/clk_core_o, which is
not used, and the two sg13g2_buf_16 at the roots of the transmit clocks of
ports 0 and 2, which drive no load on r14b.

Run on an empty hand-off folder, the read-back stopped at the first model
(``Error: cannot read file .../qbox_chip_func_slow_1p08V_125C.lib``) and
the target failed. ``sha256sum -c`` found every file of the set as the
manifest lists it.

2. Pad-to-lead list on swapped pads
-----------------------------------

Two copies of r14b's final database were made, each with two neighbouring
pads and their bond pads swapped in place (an odb script outside the
repository: setLocation on each pair, write_db). ``chip_views.tcl`` wrote
the list from each copy, and ``check_leads.py`` held it to the lead table of
the Lockyer-QBOX specification, section 12. Both failed with exit status 1::

  spi_mosi and spi_miso (leads 33 and 34)
  MISS lead 33 net: list spi_miso, table spi_mosi
  MISS lead 33 pad_instance: list u_pad_spi_miso, table u_pad_spi_mosi
  MISS lead 33 pad_cell: list sg13g2_IOPadOut30mA, table sg13g2_IOPadIn
  MISS lead 34 net: list spi_mosi, table spi_miso
  MISS lead 34 pad_instance: list u_pad_spi_mosi, table u_pad_spi_miso
  MISS lead 34 pad_cell: list sg13g2_IOPadIn, table sg13g2_IOPadOut30mA
  LEADS FAIL (6 differences)

  VDD and VSS (leads 29 and 30)
  MISS lead 29 net: list VSS, table VDD
  MISS lead 29 pad_instance: list u_pad_vss_s0, table u_pad_vdd_s0
  MISS lead 29 pad_cell: list sg13g2_IOPadVss, table sg13g2_IOPadVdd
  MISS lead 30 net: list VDD, table VSS
  MISS lead 30 pad_instance: list u_pad_vdd_s0, table u_pad_vss_s0
  MISS lead 30 pad_cell: list sg13g2_IOPadVdd, table sg13g2_IOPadVss
  LEADS FAIL (6 differences)

On the r14b database itself the same check passed.

3. Findings while building the set
----------------------------------

The first netlist left out the antenna diodes, as the flow's final netlist
does. The SPEF holds their pins, so OpenSTA dropped 2,003 SPEF entries
(STA-1648 and STA-1650, for example ``instance ANTENNA_1:A not found``) and
40 drivers were left with broken RC networks. The netlists now keep the
diodes.

==========================  ===============  ==========
Netlist read with the SPEF  Without diodes   With diodes
==========================  ===============  ==========
SPEF entries not found      2,003            0
Partially annotated nets    40               0
Unannotated drivers         58               58
==========================  ===============  ==========

The first read-back timed the model against an ideal clock and read
spi_miso at 5.402 ns after the falling edge, where the model's table gives
7.331 ns at 10 pF. With an ideal clock the timer takes the model's clock tree
path (1.93 ns) off the arc, so the read-back now propagates the host clock.

A func model of the slow corner was also written from constraints with the
six set_timing_derate lines left out. It was identical to the hand-off's
model, so write_timing_model does not carry the OCV derate, and the
integration notes say so.

4. Not checked
--------------

- No tool outside OpenROAD and OpenSTA read the LEF, Liberty or netlists.
- The GDS, DEF and SPEF are copies of r14b's results and were not checked
  again. The 16 lane nets are extracted only in part, as in the sign-off.
- The Liberty models carry VDD, VSS, IOVDD and IOVSS as plain input pins
  without arcs, as write_timing_model writes them, and no PHY analog rail.
- ``make handoff`` from a clean checkout, with its GDS step, was not run.
  Only ``make handoff-files`` on the existing r14b results was.

4. Hand-off views of r14c
-------------------------

The set was built again from the r14c results (`make handoff-files` with
the r14c build folder, beside its sign-off) into that build folder's
handoff/. It holds the same 24 files and the manifest, whose own SHA-256
is 111bbd8dc2068c51c3a7d1cf6f0342289d3b498822df841a88a5647dbf49e25d. The
lead check and read-back printed::

  LEADS PASS: 80 leads, 71 pads as in the lead table
  9.527 49.758 7.667 57.058  readback: model qbox_chip_func_slow_1p08V_125C.lib times spi_mosi and spi_miso
  9.740 49.819 10.430 54.186 readback: model qbox_chip_func_typ_1p20V_25C.lib times spi_mosi and spi_miso
  9.878 49.861 11.846 52.768 readback: model qbox_chip_func_fast_1p32V_m40C.lib times spi_mosi and spi_miso
  readback: abstract 3240.000 x 3240.000 um, 47 pins, 71 ports, 120 obstructions
  worst slack max 0.079
  worst slack min 0.068
  readback: qbox_chip.v with qbox_chip_slow_1p08V_125C.spef

The netlist with its slow SPEF and the func constraints reads the
sign-off's r14c figures at the slow corner (setup +0.079 ns, hold
+0.068 ns). The set was not built from a clean run, which does not exist
yet (run record r15).

5. Release 1.0: the set rebuilt from r14c
-----------------------------------------

Release 1.0 is built from r14c. The set was built a second time from the
same results with the scripts of 6f2f227 (`make handoff-files` into a new
build folder, 13:57 to 14:03 on 2026-12-26, beside other runs). Its lead
check and read-back printed the same lines as in section 4 (LEADS PASS, 80
leads and 71 pads; the abstract 3240 x 3240 um with 47 pins, 71 ports and
120 obstructions; setup +0.079 ns and hold +0.068 ns for the netlist with
its slow SPEF). Of its 24 files, 22 have the same SHA-256 as in section 4.
The two that differ are the hand-off README, whose commit line names the
commit of the scripts (6f2f227 against ed2eac9), and the PHY's abstract
GDS, which differs in 12 bytes, the time stamps of its library and cell
headers. scripts/gen_phy_gds.py now writes no time stamps, so that the
same LEF gives the same bytes (two runs in a row compared equal with cmp);
a set built with it has not been made from r14c.
