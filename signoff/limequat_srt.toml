include = "signoff/limequat_srt.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/synth/limequat_srt.v"
odb = "build/final/limequat_srt.odb"
gds = "build/final/limequat_srt.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# the platform's models of these macros are stubs or have other ports
[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; scan_out is tied low in the RTL"

# NONSEQ and SEQ both have htrans[1] set, IDLE and BUSY both have it clear
[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "an AHB-Lite subordinate takes a transfer on htrans[1] alone"
