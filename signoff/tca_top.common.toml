[[mode]]
name = "func"
sdc = ["constraints/tca_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tca_top_shift.sdc"]

# PORT BUDGETS
[[timing.port]]
name = "hresetn"
modes = ["func"]
input_ns = [0.0, 1.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0, 30]
output_pct = [0, 30]

# MACROS
[[macro]]
name = "tca_head"
lef = "build/tca_head/views/tca_head.lef"
gds = "build/tca_head/results/6_final.gds"
lib = { slow = "build/tca_head/views/tca_head_slow.lib", typical = "build/tca_head/views/tca_head_typical.lib", fast = "build/tca_head/views/tca_head_fast.lib" }
report = "build/signoff/tca_head/report.json"

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["models/fakeram7_64x28.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["models/fakeregfile_32x46.sv"]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "asynchronous core reset, synchronised into core_clk and into hclk by two plain flip-flops each"

[[crossing]]
scheme = "synchroniser"
from = ["hresetn"]
to = ["u_hreset_core.u_sync.meta"]
reason = "AHB reset, synchronous to hclk, brought into core_clk through a synchroniser to clear the core end of the handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.req", "u_cdc.ack"]
reason = "request toggle from the core and acknowledge toggle from hclk"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.bundle_busy", "u_cdc.bundle_tiles", "u_cdc.bundle_errors", "u_cdc.bundle_dropped"]
reason = "status bundle held from the request toggle until the acknowledge, sampled on hclk when the synchronised request changes"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.snap_enable", "u_cdc.snap_override", "u_cdc.snap_pattern", "u_cdc.snap_tau"]
reason = "configuration snapshot held from the acknowledge toggle until the next request, loaded into the core holding register when the synchronised acknowledge changes"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flip-flops are swapped for scan flip-flops after the floorplan and stitched into five chains after global placement"

# UNREAD PORTS
[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]", "ahb_haddr[0]", "ahb_haddr[1]",
         "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]",
         "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]",
         "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]",
         "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "HBURST and HPROT are accepted and not used, SEQ and NONSEQ are served alike, only word transfers exist, and no register has a field above bit 15"

# POWER
# Feed points on the M9 bump pads of the 48 um checkerboard, 2 um squares that
# tile every strip of each 16 um pad, written by the floorplan's IR stage
# (tca_top_sources.toml).
[power]
sources.VDD = [
    ["M9", 24.140, 33.680],
    ["M9", 24.140, 35.680],
    ["M9", 24.140, 37.680],
    ["M9", 24.140, 39.680],
    ["M9", 24.140, 41.680],
    ["M9", 24.140, 43.680],
    ["M9", 24.140, 45.680],
    ["M9", 24.140, 47.680],
    ["M9", 27.640, 33.680],
    ["M9", 27.640, 35.680],
    ["M9", 27.640, 37.680],
    ["M9", 27.640, 39.680],
    ["M9", 27.640, 41.680],
    ["M9", 27.640, 43.680],
    ["M9", 27.640, 45.680],
    ["M9", 27.640, 47.680],
    ["M9", 31.140, 33.680],
    ["M9", 31.140, 35.680],
    ["M9", 31.140, 37.680],
    ["M9", 31.140, 39.680],
    ["M9", 31.140, 41.680],
    ["M9", 31.140, 43.680],
    ["M9", 31.140, 45.680],
    ["M9", 31.140, 47.680],
    ["M9", 34.640, 33.680],
    ["M9", 34.640, 35.680],
    ["M9", 34.640, 37.680],
    ["M9", 34.640, 39.680],
    ["M9", 34.640, 41.680],
    ["M9", 34.640, 43.680],
    ["M9", 34.640, 45.680],
    ["M9", 34.640, 47.680],
    ["M9", 38.140, 33.680],
    ["M9", 38.140, 35.680],
    ["M9", 38.140, 37.680],
    ["M9", 38.140, 39.680],
    ["M9", 38.140, 41.680],
    ["M9", 38.140, 43.680],
    ["M9", 38.140, 45.680],
    ["M9", 38.140, 47.680],
    ["M9", 24.140, 129.680],
    ["M9", 24.140, 131.680],
    ["M9", 24.140, 133.680],
    ["M9", 24.140, 135.680],
    ["M9", 24.140, 137.680],
    ["M9", 24.140, 139.680],
    ["M9", 24.140, 141.680],
    ["M9", 24.140, 143.680],
    ["M9", 27.640, 129.680],
    ["M9", 27.640, 131.680],
    ["M9", 27.640, 133.680],
    ["M9", 27.640, 135.680],
    ["M9", 27.640, 137.680],
    ["M9", 27.640, 139.680],
    ["M9", 27.640, 141.680],
    ["M9", 27.640, 143.680],
    ["M9", 31.140, 129.680],
    ["M9", 31.140, 131.680],
    ["M9", 31.140, 133.680],
    ["M9", 31.140, 135.680],
    ["M9", 31.140, 137.680],
    ["M9", 31.140, 139.680],
    ["M9", 31.140, 141.680],
    ["M9", 31.140, 143.680],
    ["M9", 34.640, 129.680],
    ["M9", 34.640, 131.680],
    ["M9", 34.640, 133.680],
    ["M9", 34.640, 135.680],
    ["M9", 34.640, 137.680],
    ["M9", 34.640, 139.680],
    ["M9", 34.640, 141.680],
    ["M9", 34.640, 143.680],
    ["M9", 38.140, 129.680],
    ["M9", 38.140, 131.680],
    ["M9", 38.140, 133.680],
    ["M9", 38.140, 135.680],
    ["M9", 38.140, 137.680],
    ["M9", 38.140, 139.680],
    ["M9", 38.140, 141.680],
    ["M9", 38.140, 143.680],
    ["M9", 24.140, 225.680],
    ["M9", 24.140, 227.680],
    ["M9", 24.140, 229.680],
    ["M9", 24.140, 231.680],
    ["M9", 24.140, 233.680],
    ["M9", 24.140, 235.680],
    ["M9", 24.140, 237.680],
    ["M9", 24.140, 239.680],
    ["M9", 27.640, 225.680],
    ["M9", 27.640, 227.680],
    ["M9", 27.640, 229.680],
    ["M9", 27.640, 231.680],
    ["M9", 27.640, 233.680],
    ["M9", 27.640, 235.680],
    ["M9", 27.640, 237.680],
    ["M9", 27.640, 239.680],
    ["M9", 31.140, 225.680],
    ["M9", 31.140, 227.680],
    ["M9", 31.140, 229.680],
    ["M9", 31.140, 231.680],
    ["M9", 31.140, 233.680],
    ["M9", 31.140, 235.680],
    ["M9", 31.140, 237.680],
    ["M9", 31.140, 239.680],
    ["M9", 34.640, 225.680],
    ["M9", 34.640, 227.680],
    ["M9", 34.640, 229.680],
    ["M9", 34.640, 231.680],
    ["M9", 34.640, 233.680],
    ["M9", 34.640, 235.680],
    ["M9", 34.640, 237.680],
    ["M9", 34.640, 239.680],
    ["M9", 38.140, 225.680],
    ["M9", 38.140, 227.680],
    ["M9", 38.140, 229.680],
    ["M9", 38.140, 231.680],
    ["M9", 38.140, 233.680],
    ["M9", 38.140, 235.680],
    ["M9", 38.140, 237.680],
    ["M9", 38.140, 239.680],
    ["M9", 24.140, 321.680],
    ["M9", 24.140, 323.680],
    ["M9", 24.140, 325.680],
    ["M9", 24.140, 327.680],
    ["M9", 24.140, 329.680],
    ["M9", 24.140, 331.680],
    ["M9", 24.140, 333.680],
    ["M9", 24.140, 335.680],
    ["M9", 27.640, 321.680],
    ["M9", 27.640, 323.680],
    ["M9", 27.640, 325.680],
    ["M9", 27.640, 327.680],
    ["M9", 27.640, 329.680],
    ["M9", 27.640, 331.680],
    ["M9", 27.640, 333.680],
    ["M9", 27.640, 335.680],
    ["M9", 31.140, 321.680],
    ["M9", 31.140, 323.680],
    ["M9", 31.140, 325.680],
    ["M9", 31.140, 327.680],
    ["M9", 31.140, 329.680],
    ["M9", 31.140, 331.680],
    ["M9", 31.140, 333.680],
    ["M9", 31.140, 335.680],
    ["M9", 34.640, 321.680],
    ["M9", 34.640, 323.680],
    ["M9", 34.640, 325.680],
    ["M9", 34.640, 327.680],
    ["M9", 34.640, 329.680],
    ["M9", 34.640, 331.680],
    ["M9", 34.640, 333.680],
    ["M9", 34.640, 335.680],
    ["M9", 38.140, 321.680],
    ["M9", 38.140, 323.680],
    ["M9", 38.140, 325.680],
    ["M9", 38.140, 327.680],
    ["M9", 38.140, 329.680],
    ["M9", 38.140, 331.680],
    ["M9", 38.140, 333.680],
    ["M9", 38.140, 335.680],
    ["M9", 24.140, 417.680],
    ["M9", 24.140, 419.680],
    ["M9", 24.140, 421.680],
    ["M9", 24.140, 423.680],
    ["M9", 24.140, 425.680],
    ["M9", 24.140, 427.680],
    ["M9", 24.140, 429.680],
    ["M9", 24.140, 431.680],
    ["M9", 27.640, 417.680],
    ["M9", 27.640, 419.680],
    ["M9", 27.640, 421.680],
    ["M9", 27.640, 423.680],
    ["M9", 27.640, 425.680],
    ["M9", 27.640, 427.680],
    ["M9", 27.640, 429.680],
    ["M9", 27.640, 431.680],
    ["M9", 31.140, 417.680],
    ["M9", 31.140, 419.680],
    ["M9", 31.140, 421.680],
    ["M9", 31.140, 423.680],
    ["M9", 31.140, 425.680],
    ["M9", 31.140, 427.680],
    ["M9", 31.140, 429.680],
    ["M9", 31.140, 431.680],
    ["M9", 34.640, 417.680],
    ["M9", 34.640, 419.680],
    ["M9", 34.640, 421.680],
    ["M9", 34.640, 423.680],
    ["M9", 34.640, 425.680],
    ["M9", 34.640, 427.680],
    ["M9", 34.640, 429.680],
    ["M9", 34.640, 431.680],
    ["M9", 38.140, 417.680],
    ["M9", 38.140, 419.680],
    ["M9", 38.140, 421.680],
    ["M9", 38.140, 423.680],
    ["M9", 38.140, 425.680],
    ["M9", 38.140, 427.680],
    ["M9", 38.140, 429.680],
    ["M9", 38.140, 431.680],
    ["M9", 72.140, 81.680],
    ["M9", 72.140, 83.680],
    ["M9", 72.140, 85.680],
    ["M9", 72.140, 87.680],
    ["M9", 72.140, 89.680],
    ["M9", 72.140, 91.680],
    ["M9", 72.140, 93.680],
    ["M9", 72.140, 95.680],
    ["M9", 75.640, 81.680],
    ["M9", 75.640, 83.680],
    ["M9", 75.640, 85.680],
    ["M9", 75.640, 87.680],
    ["M9", 75.640, 89.680],
    ["M9", 75.640, 91.680],
    ["M9", 75.640, 93.680],
    ["M9", 75.640, 95.680],
    ["M9", 79.140, 81.680],
    ["M9", 79.140, 83.680],
    ["M9", 79.140, 85.680],
    ["M9", 79.140, 87.680],
    ["M9", 79.140, 89.680],
    ["M9", 79.140, 91.680],
    ["M9", 79.140, 93.680],
    ["M9", 79.140, 95.680],
    ["M9", 82.640, 81.680],
    ["M9", 82.640, 83.680],
    ["M9", 82.640, 85.680],
    ["M9", 82.640, 87.680],
    ["M9", 82.640, 89.680],
    ["M9", 82.640, 91.680],
    ["M9", 82.640, 93.680],
    ["M9", 82.640, 95.680],
    ["M9", 86.140, 81.680],
    ["M9", 86.140, 83.680],
    ["M9", 86.140, 85.680],
    ["M9", 86.140, 87.680],
    ["M9", 86.140, 89.680],
    ["M9", 86.140, 91.680],
    ["M9", 86.140, 93.680],
    ["M9", 86.140, 95.680],
    ["M9", 72.140, 177.680],
    ["M9", 72.140, 179.680],
    ["M9", 72.140, 181.680],
    ["M9", 72.140, 183.680],
    ["M9", 72.140, 185.680],
    ["M9", 72.140, 187.680],
    ["M9", 72.140, 189.680],
    ["M9", 72.140, 191.680],
    ["M9", 75.640, 177.680],
    ["M9", 75.640, 179.680],
    ["M9", 75.640, 181.680],
    ["M9", 75.640, 183.680],
    ["M9", 75.640, 185.680],
    ["M9", 75.640, 187.680],
    ["M9", 75.640, 189.680],
    ["M9", 75.640, 191.680],
    ["M9", 79.140, 177.680],
    ["M9", 79.140, 179.680],
    ["M9", 79.140, 181.680],
    ["M9", 79.140, 183.680],
    ["M9", 79.140, 185.680],
    ["M9", 79.140, 187.680],
    ["M9", 79.140, 189.680],
    ["M9", 79.140, 191.680],
    ["M9", 82.640, 177.680],
    ["M9", 82.640, 179.680],
    ["M9", 82.640, 181.680],
    ["M9", 82.640, 183.680],
    ["M9", 82.640, 185.680],
    ["M9", 82.640, 187.680],
    ["M9", 82.640, 189.680],
    ["M9", 82.640, 191.680],
    ["M9", 86.140, 177.680],
    ["M9", 86.140, 179.680],
    ["M9", 86.140, 181.680],
    ["M9", 86.140, 183.680],
    ["M9", 86.140, 185.680],
    ["M9", 86.140, 187.680],
    ["M9", 86.140, 189.680],
    ["M9", 86.140, 191.680],
    ["M9", 72.140, 273.680],
    ["M9", 72.140, 275.680],
    ["M9", 72.140, 277.680],
    ["M9", 72.140, 279.680],
    ["M9", 72.140, 281.680],
    ["M9", 72.140, 283.680],
    ["M9", 72.140, 285.680],
    ["M9", 72.140, 287.680],
    ["M9", 75.640, 273.680],
    ["M9", 75.640, 275.680],
    ["M9", 75.640, 277.680],
    ["M9", 75.640, 279.680],
    ["M9", 75.640, 281.680],
    ["M9", 75.640, 283.680],
    ["M9", 75.640, 285.680],
    ["M9", 75.640, 287.680],
    ["M9", 79.140, 273.680],
    ["M9", 79.140, 275.680],
    ["M9", 79.140, 277.680],
    ["M9", 79.140, 279.680],
    ["M9", 79.140, 281.680],
    ["M9", 79.140, 283.680],
    ["M9", 79.140, 285.680],
    ["M9", 79.140, 287.680],
    ["M9", 82.640, 273.680],
    ["M9", 82.640, 275.680],
    ["M9", 82.640, 277.680],
    ["M9", 82.640, 279.680],
    ["M9", 82.640, 281.680],
    ["M9", 82.640, 283.680],
    ["M9", 82.640, 285.680],
    ["M9", 82.640, 287.680],
    ["M9", 86.140, 273.680],
    ["M9", 86.140, 275.680],
    ["M9", 86.140, 277.680],
    ["M9", 86.140, 279.680],
    ["M9", 86.140, 281.680],
    ["M9", 86.140, 283.680],
    ["M9", 86.140, 285.680],
    ["M9", 86.140, 287.680],
    ["M9", 72.140, 369.680],
    ["M9", 72.140, 371.680],
    ["M9", 72.140, 373.680],
    ["M9", 72.140, 375.680],
    ["M9", 72.140, 377.680],
    ["M9", 72.140, 379.680],
    ["M9", 72.140, 381.680],
    ["M9", 72.140, 383.680],
    ["M9", 75.640, 369.680],
    ["M9", 75.640, 371.680],
    ["M9", 75.640, 373.680],
    ["M9", 75.640, 375.680],
    ["M9", 75.640, 377.680],
    ["M9", 75.640, 379.680],
    ["M9", 75.640, 381.680],
    ["M9", 75.640, 383.680],
    ["M9", 79.140, 369.680],
    ["M9", 79.140, 371.680],
    ["M9", 79.140, 373.680],
    ["M9", 79.140, 375.680],
    ["M9", 79.140, 377.680],
    ["M9", 79.140, 379.680],
    ["M9", 79.140, 381.680],
    ["M9", 79.140, 383.680],
    ["M9", 82.640, 369.680],
    ["M9", 82.640, 371.680],
    ["M9", 82.640, 373.680],
    ["M9", 82.640, 375.680],
    ["M9", 82.640, 377.680],
    ["M9", 82.640, 379.680],
    ["M9", 82.640, 381.680],
    ["M9", 82.640, 383.680],
    ["M9", 86.140, 369.680],
    ["M9", 86.140, 371.680],
    ["M9", 86.140, 373.680],
    ["M9", 86.140, 375.680],
    ["M9", 86.140, 377.680],
    ["M9", 86.140, 379.680],
    ["M9", 86.140, 381.680],
    ["M9", 86.140, 383.680],
    ["M9", 72.140, 465.680],
    ["M9", 72.140, 467.680],
    ["M9", 72.140, 469.680],
    ["M9", 72.140, 471.680],
    ["M9", 72.140, 473.680],
    ["M9", 72.140, 475.680],
    ["M9", 72.140, 477.680],
    ["M9", 72.140, 479.680],
    ["M9", 75.640, 465.680],
    ["M9", 75.640, 467.680],
    ["M9", 75.640, 469.680],
    ["M9", 75.640, 471.680],
    ["M9", 75.640, 473.680],
    ["M9", 75.640, 475.680],
    ["M9", 75.640, 477.680],
    ["M9", 75.640, 479.680],
    ["M9", 79.140, 465.680],
    ["M9", 79.140, 467.680],
    ["M9", 79.140, 469.680],
    ["M9", 79.140, 471.680],
    ["M9", 79.140, 473.680],
    ["M9", 79.140, 475.680],
    ["M9", 79.140, 477.680],
    ["M9", 79.140, 479.680],
    ["M9", 82.640, 465.680],
    ["M9", 82.640, 467.680],
    ["M9", 82.640, 469.680],
    ["M9", 82.640, 471.680],
    ["M9", 82.640, 473.680],
    ["M9", 82.640, 475.680],
    ["M9", 82.640, 477.680],
    ["M9", 82.640, 479.680],
    ["M9", 86.140, 465.680],
    ["M9", 86.140, 467.680],
    ["M9", 86.140, 469.680],
    ["M9", 86.140, 471.680],
    ["M9", 86.140, 473.680],
    ["M9", 86.140, 475.680],
    ["M9", 86.140, 477.680],
    ["M9", 86.140, 479.680],
    ["M9", 120.140, 33.680],
    ["M9", 120.140, 35.680],
    ["M9", 120.140, 37.680],
    ["M9", 120.140, 39.680],
    ["M9", 120.140, 41.680],
    ["M9", 120.140, 43.680],
    ["M9", 120.140, 45.680],
    ["M9", 120.140, 47.680],
    ["M9", 123.640, 33.680],
    ["M9", 123.640, 35.680],
    ["M9", 123.640, 37.680],
    ["M9", 123.640, 39.680],
    ["M9", 123.640, 41.680],
    ["M9", 123.640, 43.680],
    ["M9", 123.640, 45.680],
    ["M9", 123.640, 47.680],
    ["M9", 127.140, 33.680],
    ["M9", 127.140, 35.680],
    ["M9", 127.140, 37.680],
    ["M9", 127.140, 39.680],
    ["M9", 127.140, 41.680],
    ["M9", 127.140, 43.680],
    ["M9", 127.140, 45.680],
    ["M9", 127.140, 47.680],
    ["M9", 130.640, 33.680],
    ["M9", 130.640, 35.680],
    ["M9", 130.640, 37.680],
    ["M9", 130.640, 39.680],
    ["M9", 130.640, 41.680],
    ["M9", 130.640, 43.680],
    ["M9", 130.640, 45.680],
    ["M9", 130.640, 47.680],
    ["M9", 134.140, 33.680],
    ["M9", 134.140, 35.680],
    ["M9", 134.140, 37.680],
    ["M9", 134.140, 39.680],
    ["M9", 134.140, 41.680],
    ["M9", 134.140, 43.680],
    ["M9", 134.140, 45.680],
    ["M9", 134.140, 47.680],
    ["M9", 120.140, 129.680],
    ["M9", 120.140, 131.680],
    ["M9", 120.140, 133.680],
    ["M9", 120.140, 135.680],
    ["M9", 120.140, 137.680],
    ["M9", 120.140, 139.680],
    ["M9", 120.140, 141.680],
    ["M9", 120.140, 143.680],
    ["M9", 123.640, 129.680],
    ["M9", 123.640, 131.680],
    ["M9", 123.640, 133.680],
    ["M9", 123.640, 135.680],
    ["M9", 123.640, 137.680],
    ["M9", 123.640, 139.680],
    ["M9", 123.640, 141.680],
    ["M9", 123.640, 143.680],
    ["M9", 127.140, 129.680],
    ["M9", 127.140, 131.680],
    ["M9", 127.140, 133.680],
    ["M9", 127.140, 135.680],
    ["M9", 127.140, 137.680],
    ["M9", 127.140, 139.680],
    ["M9", 127.140, 141.680],
    ["M9", 127.140, 143.680],
    ["M9", 130.640, 129.680],
    ["M9", 130.640, 131.680],
    ["M9", 130.640, 133.680],
    ["M9", 130.640, 135.680],
    ["M9", 130.640, 137.680],
    ["M9", 130.640, 139.680],
    ["M9", 130.640, 141.680],
    ["M9", 130.640, 143.680],
    ["M9", 134.140, 129.680],
    ["M9", 134.140, 131.680],
    ["M9", 134.140, 133.680],
    ["M9", 134.140, 135.680],
    ["M9", 134.140, 137.680],
    ["M9", 134.140, 139.680],
    ["M9", 134.140, 141.680],
    ["M9", 134.140, 143.680],
    ["M9", 120.140, 225.680],
    ["M9", 120.140, 227.680],
    ["M9", 120.140, 229.680],
    ["M9", 120.140, 231.680],
    ["M9", 120.140, 233.680],
    ["M9", 120.140, 235.680],
    ["M9", 120.140, 237.680],
    ["M9", 120.140, 239.680],
    ["M9", 123.640, 225.680],
    ["M9", 123.640, 227.680],
    ["M9", 123.640, 229.680],
    ["M9", 123.640, 231.680],
    ["M9", 123.640, 233.680],
    ["M9", 123.640, 235.680],
    ["M9", 123.640, 237.680],
    ["M9", 123.640, 239.680],
    ["M9", 127.140, 225.680],
    ["M9", 127.140, 227.680],
    ["M9", 127.140, 229.680],
    ["M9", 127.140, 231.680],
    ["M9", 127.140, 233.680],
    ["M9", 127.140, 235.680],
    ["M9", 127.140, 237.680],
    ["M9", 127.140, 239.680],
    ["M9", 130.640, 225.680],
    ["M9", 130.640, 227.680],
    ["M9", 130.640, 229.680],
    ["M9", 130.640, 231.680],
    ["M9", 130.640, 233.680],
    ["M9", 130.640, 235.680],
    ["M9", 130.640, 237.680],
    ["M9", 130.640, 239.680],
    ["M9", 134.140, 225.680],
    ["M9", 134.140, 227.680],
    ["M9", 134.140, 229.680],
    ["M9", 134.140, 231.680],
    ["M9", 134.140, 233.680],
    ["M9", 134.140, 235.680],
    ["M9", 134.140, 237.680],
    ["M9", 134.140, 239.680],
    ["M9", 120.140, 321.680],
    ["M9", 120.140, 323.680],
    ["M9", 120.140, 325.680],
    ["M9", 120.140, 327.680],
    ["M9", 120.140, 329.680],
    ["M9", 120.140, 331.680],
    ["M9", 120.140, 333.680],
    ["M9", 120.140, 335.680],
    ["M9", 123.640, 321.680],
    ["M9", 123.640, 323.680],
    ["M9", 123.640, 325.680],
    ["M9", 123.640, 327.680],
    ["M9", 123.640, 329.680],
    ["M9", 123.640, 331.680],
    ["M9", 123.640, 333.680],
    ["M9", 123.640, 335.680],
    ["M9", 127.140, 321.680],
    ["M9", 127.140, 323.680],
    ["M9", 127.140, 325.680],
    ["M9", 127.140, 327.680],
    ["M9", 127.140, 329.680],
    ["M9", 127.140, 331.680],
    ["M9", 127.140, 333.680],
    ["M9", 127.140, 335.680],
    ["M9", 130.640, 321.680],
    ["M9", 130.640, 323.680],
    ["M9", 130.640, 325.680],
    ["M9", 130.640, 327.680],
    ["M9", 130.640, 329.680],
    ["M9", 130.640, 331.680],
    ["M9", 130.640, 333.680],
    ["M9", 130.640, 335.680],
    ["M9", 134.140, 321.680],
    ["M9", 134.140, 323.680],
    ["M9", 134.140, 325.680],
    ["M9", 134.140, 327.680],
    ["M9", 134.140, 329.680],
    ["M9", 134.140, 331.680],
    ["M9", 134.140, 333.680],
    ["M9", 134.140, 335.680],
    ["M9", 120.140, 417.680],
    ["M9", 120.140, 419.680],
    ["M9", 120.140, 421.680],
    ["M9", 120.140, 423.680],
    ["M9", 120.140, 425.680],
    ["M9", 120.140, 427.680],
    ["M9", 120.140, 429.680],
    ["M9", 120.140, 431.680],
    ["M9", 123.640, 417.680],
    ["M9", 123.640, 419.680],
    ["M9", 123.640, 421.680],
    ["M9", 123.640, 423.680],
    ["M9", 123.640, 425.680],
    ["M9", 123.640, 427.680],
    ["M9", 123.640, 429.680],
    ["M9", 123.640, 431.680],
    ["M9", 127.140, 417.680],
    ["M9", 127.140, 419.680],
    ["M9", 127.140, 421.680],
    ["M9", 127.140, 423.680],
    ["M9", 127.140, 425.680],
    ["M9", 127.140, 427.680],
    ["M9", 127.140, 429.680],
    ["M9", 127.140, 431.680],
    ["M9", 130.640, 417.680],
    ["M9", 130.640, 419.680],
    ["M9", 130.640, 421.680],
    ["M9", 130.640, 423.680],
    ["M9", 130.640, 425.680],
    ["M9", 130.640, 427.680],
    ["M9", 130.640, 429.680],
    ["M9", 130.640, 431.680],
    ["M9", 134.140, 417.680],
    ["M9", 134.140, 419.680],
    ["M9", 134.140, 421.680],
    ["M9", 134.140, 423.680],
    ["M9", 134.140, 425.680],
    ["M9", 134.140, 427.680],
    ["M9", 134.140, 429.680],
    ["M9", 134.140, 431.680],
]
sources.VSS = [
    ["M9", 24.140, 81.680],
    ["M9", 24.140, 83.680],
    ["M9", 24.140, 85.680],
    ["M9", 24.140, 87.680],
    ["M9", 24.140, 89.680],
    ["M9", 24.140, 91.680],
    ["M9", 24.140, 93.680],
    ["M9", 24.140, 95.680],
    ["M9", 27.640, 81.680],
    ["M9", 27.640, 83.680],
    ["M9", 27.640, 85.680],
    ["M9", 27.640, 87.680],
    ["M9", 27.640, 89.680],
    ["M9", 27.640, 91.680],
    ["M9", 27.640, 93.680],
    ["M9", 27.640, 95.680],
    ["M9", 31.140, 81.680],
    ["M9", 31.140, 83.680],
    ["M9", 31.140, 85.680],
    ["M9", 31.140, 87.680],
    ["M9", 31.140, 89.680],
    ["M9", 31.140, 91.680],
    ["M9", 31.140, 93.680],
    ["M9", 31.140, 95.680],
    ["M9", 34.640, 81.680],
    ["M9", 34.640, 83.680],
    ["M9", 34.640, 85.680],
    ["M9", 34.640, 87.680],
    ["M9", 34.640, 89.680],
    ["M9", 34.640, 91.680],
    ["M9", 34.640, 93.680],
    ["M9", 34.640, 95.680],
    ["M9", 38.140, 81.680],
    ["M9", 38.140, 83.680],
    ["M9", 38.140, 85.680],
    ["M9", 38.140, 87.680],
    ["M9", 38.140, 89.680],
    ["M9", 38.140, 91.680],
    ["M9", 38.140, 93.680],
    ["M9", 38.140, 95.680],
    ["M9", 24.140, 177.680],
    ["M9", 24.140, 179.680],
    ["M9", 24.140, 181.680],
    ["M9", 24.140, 183.680],
    ["M9", 24.140, 185.680],
    ["M9", 24.140, 187.680],
    ["M9", 24.140, 189.680],
    ["M9", 24.140, 191.680],
    ["M9", 27.640, 177.680],
    ["M9", 27.640, 179.680],
    ["M9", 27.640, 181.680],
    ["M9", 27.640, 183.680],
    ["M9", 27.640, 185.680],
    ["M9", 27.640, 187.680],
    ["M9", 27.640, 189.680],
    ["M9", 27.640, 191.680],
    ["M9", 31.140, 177.680],
    ["M9", 31.140, 179.680],
    ["M9", 31.140, 181.680],
    ["M9", 31.140, 183.680],
    ["M9", 31.140, 185.680],
    ["M9", 31.140, 187.680],
    ["M9", 31.140, 189.680],
    ["M9", 31.140, 191.680],
    ["M9", 34.640, 177.680],
    ["M9", 34.640, 179.680],
    ["M9", 34.640, 181.680],
    ["M9", 34.640, 183.680],
    ["M9", 34.640, 185.680],
    ["M9", 34.640, 187.680],
    ["M9", 34.640, 189.680],
    ["M9", 34.640, 191.680],
    ["M9", 38.140, 177.680],
    ["M9", 38.140, 179.680],
    ["M9", 38.140, 181.680],
    ["M9", 38.140, 183.680],
    ["M9", 38.140, 185.680],
    ["M9", 38.140, 187.680],
    ["M9", 38.140, 189.680],
    ["M9", 38.140, 191.680],
    ["M9", 24.140, 273.680],
    ["M9", 24.140, 275.680],
    ["M9", 24.140, 277.680],
    ["M9", 24.140, 279.680],
    ["M9", 24.140, 281.680],
    ["M9", 24.140, 283.680],
    ["M9", 24.140, 285.680],
    ["M9", 24.140, 287.680],
    ["M9", 27.640, 273.680],
    ["M9", 27.640, 275.680],
    ["M9", 27.640, 277.680],
    ["M9", 27.640, 279.680],
    ["M9", 27.640, 281.680],
    ["M9", 27.640, 283.680],
    ["M9", 27.640, 285.680],
    ["M9", 27.640, 287.680],
    ["M9", 31.140, 273.680],
    ["M9", 31.140, 275.680],
    ["M9", 31.140, 277.680],
    ["M9", 31.140, 279.680],
    ["M9", 31.140, 281.680],
    ["M9", 31.140, 283.680],
    ["M9", 31.140, 285.680],
    ["M9", 31.140, 287.680],
    ["M9", 34.640, 273.680],
    ["M9", 34.640, 275.680],
    ["M9", 34.640, 277.680],
    ["M9", 34.640, 279.680],
    ["M9", 34.640, 281.680],
    ["M9", 34.640, 283.680],
    ["M9", 34.640, 285.680],
    ["M9", 34.640, 287.680],
    ["M9", 38.140, 273.680],
    ["M9", 38.140, 275.680],
    ["M9", 38.140, 277.680],
    ["M9", 38.140, 279.680],
    ["M9", 38.140, 281.680],
    ["M9", 38.140, 283.680],
    ["M9", 38.140, 285.680],
    ["M9", 38.140, 287.680],
    ["M9", 24.140, 369.680],
    ["M9", 24.140, 371.680],
    ["M9", 24.140, 373.680],
    ["M9", 24.140, 375.680],
    ["M9", 24.140, 377.680],
    ["M9", 24.140, 379.680],
    ["M9", 24.140, 381.680],
    ["M9", 24.140, 383.680],
    ["M9", 27.640, 369.680],
    ["M9", 27.640, 371.680],
    ["M9", 27.640, 373.680],
    ["M9", 27.640, 375.680],
    ["M9", 27.640, 377.680],
    ["M9", 27.640, 379.680],
    ["M9", 27.640, 381.680],
    ["M9", 27.640, 383.680],
    ["M9", 31.140, 369.680],
    ["M9", 31.140, 371.680],
    ["M9", 31.140, 373.680],
    ["M9", 31.140, 375.680],
    ["M9", 31.140, 377.680],
    ["M9", 31.140, 379.680],
    ["M9", 31.140, 381.680],
    ["M9", 31.140, 383.680],
    ["M9", 34.640, 369.680],
    ["M9", 34.640, 371.680],
    ["M9", 34.640, 373.680],
    ["M9", 34.640, 375.680],
    ["M9", 34.640, 377.680],
    ["M9", 34.640, 379.680],
    ["M9", 34.640, 381.680],
    ["M9", 34.640, 383.680],
    ["M9", 38.140, 369.680],
    ["M9", 38.140, 371.680],
    ["M9", 38.140, 373.680],
    ["M9", 38.140, 375.680],
    ["M9", 38.140, 377.680],
    ["M9", 38.140, 379.680],
    ["M9", 38.140, 381.680],
    ["M9", 38.140, 383.680],
    ["M9", 24.140, 465.680],
    ["M9", 24.140, 467.680],
    ["M9", 24.140, 469.680],
    ["M9", 24.140, 471.680],
    ["M9", 24.140, 473.680],
    ["M9", 24.140, 475.680],
    ["M9", 24.140, 477.680],
    ["M9", 24.140, 479.680],
    ["M9", 27.640, 465.680],
    ["M9", 27.640, 467.680],
    ["M9", 27.640, 469.680],
    ["M9", 27.640, 471.680],
    ["M9", 27.640, 473.680],
    ["M9", 27.640, 475.680],
    ["M9", 27.640, 477.680],
    ["M9", 27.640, 479.680],
    ["M9", 31.140, 465.680],
    ["M9", 31.140, 467.680],
    ["M9", 31.140, 469.680],
    ["M9", 31.140, 471.680],
    ["M9", 31.140, 473.680],
    ["M9", 31.140, 475.680],
    ["M9", 31.140, 477.680],
    ["M9", 31.140, 479.680],
    ["M9", 34.640, 465.680],
    ["M9", 34.640, 467.680],
    ["M9", 34.640, 469.680],
    ["M9", 34.640, 471.680],
    ["M9", 34.640, 473.680],
    ["M9", 34.640, 475.680],
    ["M9", 34.640, 477.680],
    ["M9", 34.640, 479.680],
    ["M9", 38.140, 465.680],
    ["M9", 38.140, 467.680],
    ["M9", 38.140, 469.680],
    ["M9", 38.140, 471.680],
    ["M9", 38.140, 473.680],
    ["M9", 38.140, 475.680],
    ["M9", 38.140, 477.680],
    ["M9", 38.140, 479.680],
    ["M9", 72.140, 33.680],
    ["M9", 72.140, 35.680],
    ["M9", 72.140, 37.680],
    ["M9", 72.140, 39.680],
    ["M9", 72.140, 41.680],
    ["M9", 72.140, 43.680],
    ["M9", 72.140, 45.680],
    ["M9", 72.140, 47.680],
    ["M9", 75.640, 33.680],
    ["M9", 75.640, 35.680],
    ["M9", 75.640, 37.680],
    ["M9", 75.640, 39.680],
    ["M9", 75.640, 41.680],
    ["M9", 75.640, 43.680],
    ["M9", 75.640, 45.680],
    ["M9", 75.640, 47.680],
    ["M9", 79.140, 33.680],
    ["M9", 79.140, 35.680],
    ["M9", 79.140, 37.680],
    ["M9", 79.140, 39.680],
    ["M9", 79.140, 41.680],
    ["M9", 79.140, 43.680],
    ["M9", 79.140, 45.680],
    ["M9", 79.140, 47.680],
    ["M9", 82.640, 33.680],
    ["M9", 82.640, 35.680],
    ["M9", 82.640, 37.680],
    ["M9", 82.640, 39.680],
    ["M9", 82.640, 41.680],
    ["M9", 82.640, 43.680],
    ["M9", 82.640, 45.680],
    ["M9", 82.640, 47.680],
    ["M9", 86.140, 33.680],
    ["M9", 86.140, 35.680],
    ["M9", 86.140, 37.680],
    ["M9", 86.140, 39.680],
    ["M9", 86.140, 41.680],
    ["M9", 86.140, 43.680],
    ["M9", 86.140, 45.680],
    ["M9", 86.140, 47.680],
    ["M9", 72.140, 129.680],
    ["M9", 72.140, 131.680],
    ["M9", 72.140, 133.680],
    ["M9", 72.140, 135.680],
    ["M9", 72.140, 137.680],
    ["M9", 72.140, 139.680],
    ["M9", 72.140, 141.680],
    ["M9", 72.140, 143.680],
    ["M9", 75.640, 129.680],
    ["M9", 75.640, 131.680],
    ["M9", 75.640, 133.680],
    ["M9", 75.640, 135.680],
    ["M9", 75.640, 137.680],
    ["M9", 75.640, 139.680],
    ["M9", 75.640, 141.680],
    ["M9", 75.640, 143.680],
    ["M9", 79.140, 129.680],
    ["M9", 79.140, 131.680],
    ["M9", 79.140, 133.680],
    ["M9", 79.140, 135.680],
    ["M9", 79.140, 137.680],
    ["M9", 79.140, 139.680],
    ["M9", 79.140, 141.680],
    ["M9", 79.140, 143.680],
    ["M9", 82.640, 129.680],
    ["M9", 82.640, 131.680],
    ["M9", 82.640, 133.680],
    ["M9", 82.640, 135.680],
    ["M9", 82.640, 137.680],
    ["M9", 82.640, 139.680],
    ["M9", 82.640, 141.680],
    ["M9", 82.640, 143.680],
    ["M9", 86.140, 129.680],
    ["M9", 86.140, 131.680],
    ["M9", 86.140, 133.680],
    ["M9", 86.140, 135.680],
    ["M9", 86.140, 137.680],
    ["M9", 86.140, 139.680],
    ["M9", 86.140, 141.680],
    ["M9", 86.140, 143.680],
    ["M9", 72.140, 225.680],
    ["M9", 72.140, 227.680],
    ["M9", 72.140, 229.680],
    ["M9", 72.140, 231.680],
    ["M9", 72.140, 233.680],
    ["M9", 72.140, 235.680],
    ["M9", 72.140, 237.680],
    ["M9", 72.140, 239.680],
    ["M9", 75.640, 225.680],
    ["M9", 75.640, 227.680],
    ["M9", 75.640, 229.680],
    ["M9", 75.640, 231.680],
    ["M9", 75.640, 233.680],
    ["M9", 75.640, 235.680],
    ["M9", 75.640, 237.680],
    ["M9", 75.640, 239.680],
    ["M9", 79.140, 225.680],
    ["M9", 79.140, 227.680],
    ["M9", 79.140, 229.680],
    ["M9", 79.140, 231.680],
    ["M9", 79.140, 233.680],
    ["M9", 79.140, 235.680],
    ["M9", 79.140, 237.680],
    ["M9", 79.140, 239.680],
    ["M9", 82.640, 225.680],
    ["M9", 82.640, 227.680],
    ["M9", 82.640, 229.680],
    ["M9", 82.640, 231.680],
    ["M9", 82.640, 233.680],
    ["M9", 82.640, 235.680],
    ["M9", 82.640, 237.680],
    ["M9", 82.640, 239.680],
    ["M9", 86.140, 225.680],
    ["M9", 86.140, 227.680],
    ["M9", 86.140, 229.680],
    ["M9", 86.140, 231.680],
    ["M9", 86.140, 233.680],
    ["M9", 86.140, 235.680],
    ["M9", 86.140, 237.680],
    ["M9", 86.140, 239.680],
    ["M9", 72.140, 321.680],
    ["M9", 72.140, 323.680],
    ["M9", 72.140, 325.680],
    ["M9", 72.140, 327.680],
    ["M9", 72.140, 329.680],
    ["M9", 72.140, 331.680],
    ["M9", 72.140, 333.680],
    ["M9", 72.140, 335.680],
    ["M9", 75.640, 321.680],
    ["M9", 75.640, 323.680],
    ["M9", 75.640, 325.680],
    ["M9", 75.640, 327.680],
    ["M9", 75.640, 329.680],
    ["M9", 75.640, 331.680],
    ["M9", 75.640, 333.680],
    ["M9", 75.640, 335.680],
    ["M9", 79.140, 321.680],
    ["M9", 79.140, 323.680],
    ["M9", 79.140, 325.680],
    ["M9", 79.140, 327.680],
    ["M9", 79.140, 329.680],
    ["M9", 79.140, 331.680],
    ["M9", 79.140, 333.680],
    ["M9", 79.140, 335.680],
    ["M9", 82.640, 321.680],
    ["M9", 82.640, 323.680],
    ["M9", 82.640, 325.680],
    ["M9", 82.640, 327.680],
    ["M9", 82.640, 329.680],
    ["M9", 82.640, 331.680],
    ["M9", 82.640, 333.680],
    ["M9", 82.640, 335.680],
    ["M9", 86.140, 321.680],
    ["M9", 86.140, 323.680],
    ["M9", 86.140, 325.680],
    ["M9", 86.140, 327.680],
    ["M9", 86.140, 329.680],
    ["M9", 86.140, 331.680],
    ["M9", 86.140, 333.680],
    ["M9", 86.140, 335.680],
    ["M9", 72.140, 417.680],
    ["M9", 72.140, 419.680],
    ["M9", 72.140, 421.680],
    ["M9", 72.140, 423.680],
    ["M9", 72.140, 425.680],
    ["M9", 72.140, 427.680],
    ["M9", 72.140, 429.680],
    ["M9", 72.140, 431.680],
    ["M9", 75.640, 417.680],
    ["M9", 75.640, 419.680],
    ["M9", 75.640, 421.680],
    ["M9", 75.640, 423.680],
    ["M9", 75.640, 425.680],
    ["M9", 75.640, 427.680],
    ["M9", 75.640, 429.680],
    ["M9", 75.640, 431.680],
    ["M9", 79.140, 417.680],
    ["M9", 79.140, 419.680],
    ["M9", 79.140, 421.680],
    ["M9", 79.140, 423.680],
    ["M9", 79.140, 425.680],
    ["M9", 79.140, 427.680],
    ["M9", 79.140, 429.680],
    ["M9", 79.140, 431.680],
    ["M9", 82.640, 417.680],
    ["M9", 82.640, 419.680],
    ["M9", 82.640, 421.680],
    ["M9", 82.640, 423.680],
    ["M9", 82.640, 425.680],
    ["M9", 82.640, 427.680],
    ["M9", 82.640, 429.680],
    ["M9", 82.640, 431.680],
    ["M9", 86.140, 417.680],
    ["M9", 86.140, 419.680],
    ["M9", 86.140, 421.680],
    ["M9", 86.140, 423.680],
    ["M9", 86.140, 425.680],
    ["M9", 86.140, 427.680],
    ["M9", 86.140, 429.680],
    ["M9", 86.140, 431.680],
    ["M9", 120.140, 81.680],
    ["M9", 120.140, 83.680],
    ["M9", 120.140, 85.680],
    ["M9", 120.140, 87.680],
    ["M9", 120.140, 89.680],
    ["M9", 120.140, 91.680],
    ["M9", 120.140, 93.680],
    ["M9", 120.140, 95.680],
    ["M9", 123.640, 81.680],
    ["M9", 123.640, 83.680],
    ["M9", 123.640, 85.680],
    ["M9", 123.640, 87.680],
    ["M9", 123.640, 89.680],
    ["M9", 123.640, 91.680],
    ["M9", 123.640, 93.680],
    ["M9", 123.640, 95.680],
    ["M9", 127.140, 81.680],
    ["M9", 127.140, 83.680],
    ["M9", 127.140, 85.680],
    ["M9", 127.140, 87.680],
    ["M9", 127.140, 89.680],
    ["M9", 127.140, 91.680],
    ["M9", 127.140, 93.680],
    ["M9", 127.140, 95.680],
    ["M9", 130.640, 81.680],
    ["M9", 130.640, 83.680],
    ["M9", 130.640, 85.680],
    ["M9", 130.640, 87.680],
    ["M9", 130.640, 89.680],
    ["M9", 130.640, 91.680],
    ["M9", 130.640, 93.680],
    ["M9", 130.640, 95.680],
    ["M9", 134.140, 81.680],
    ["M9", 134.140, 83.680],
    ["M9", 134.140, 85.680],
    ["M9", 134.140, 87.680],
    ["M9", 134.140, 89.680],
    ["M9", 134.140, 91.680],
    ["M9", 134.140, 93.680],
    ["M9", 134.140, 95.680],
    ["M9", 120.140, 177.680],
    ["M9", 120.140, 179.680],
    ["M9", 120.140, 181.680],
    ["M9", 120.140, 183.680],
    ["M9", 120.140, 185.680],
    ["M9", 120.140, 187.680],
    ["M9", 120.140, 189.680],
    ["M9", 120.140, 191.680],
    ["M9", 123.640, 177.680],
    ["M9", 123.640, 179.680],
    ["M9", 123.640, 181.680],
    ["M9", 123.640, 183.680],
    ["M9", 123.640, 185.680],
    ["M9", 123.640, 187.680],
    ["M9", 123.640, 189.680],
    ["M9", 123.640, 191.680],
    ["M9", 127.140, 177.680],
    ["M9", 127.140, 179.680],
    ["M9", 127.140, 181.680],
    ["M9", 127.140, 183.680],
    ["M9", 127.140, 185.680],
    ["M9", 127.140, 187.680],
    ["M9", 127.140, 189.680],
    ["M9", 127.140, 191.680],
    ["M9", 130.640, 177.680],
    ["M9", 130.640, 179.680],
    ["M9", 130.640, 181.680],
    ["M9", 130.640, 183.680],
    ["M9", 130.640, 185.680],
    ["M9", 130.640, 187.680],
    ["M9", 130.640, 189.680],
    ["M9", 130.640, 191.680],
    ["M9", 134.140, 177.680],
    ["M9", 134.140, 179.680],
    ["M9", 134.140, 181.680],
    ["M9", 134.140, 183.680],
    ["M9", 134.140, 185.680],
    ["M9", 134.140, 187.680],
    ["M9", 134.140, 189.680],
    ["M9", 134.140, 191.680],
    ["M9", 120.140, 273.680],
    ["M9", 120.140, 275.680],
    ["M9", 120.140, 277.680],
    ["M9", 120.140, 279.680],
    ["M9", 120.140, 281.680],
    ["M9", 120.140, 283.680],
    ["M9", 120.140, 285.680],
    ["M9", 120.140, 287.680],
    ["M9", 123.640, 273.680],
    ["M9", 123.640, 275.680],
    ["M9", 123.640, 277.680],
    ["M9", 123.640, 279.680],
    ["M9", 123.640, 281.680],
    ["M9", 123.640, 283.680],
    ["M9", 123.640, 285.680],
    ["M9", 123.640, 287.680],
    ["M9", 127.140, 273.680],
    ["M9", 127.140, 275.680],
    ["M9", 127.140, 277.680],
    ["M9", 127.140, 279.680],
    ["M9", 127.140, 281.680],
    ["M9", 127.140, 283.680],
    ["M9", 127.140, 285.680],
    ["M9", 127.140, 287.680],
    ["M9", 130.640, 273.680],
    ["M9", 130.640, 275.680],
    ["M9", 130.640, 277.680],
    ["M9", 130.640, 279.680],
    ["M9", 130.640, 281.680],
    ["M9", 130.640, 283.680],
    ["M9", 130.640, 285.680],
    ["M9", 130.640, 287.680],
    ["M9", 134.140, 273.680],
    ["M9", 134.140, 275.680],
    ["M9", 134.140, 277.680],
    ["M9", 134.140, 279.680],
    ["M9", 134.140, 281.680],
    ["M9", 134.140, 283.680],
    ["M9", 134.140, 285.680],
    ["M9", 134.140, 287.680],
    ["M9", 120.140, 369.680],
    ["M9", 120.140, 371.680],
    ["M9", 120.140, 373.680],
    ["M9", 120.140, 375.680],
    ["M9", 120.140, 377.680],
    ["M9", 120.140, 379.680],
    ["M9", 120.140, 381.680],
    ["M9", 120.140, 383.680],
    ["M9", 123.640, 369.680],
    ["M9", 123.640, 371.680],
    ["M9", 123.640, 373.680],
    ["M9", 123.640, 375.680],
    ["M9", 123.640, 377.680],
    ["M9", 123.640, 379.680],
    ["M9", 123.640, 381.680],
    ["M9", 123.640, 383.680],
    ["M9", 127.140, 369.680],
    ["M9", 127.140, 371.680],
    ["M9", 127.140, 373.680],
    ["M9", 127.140, 375.680],
    ["M9", 127.140, 377.680],
    ["M9", 127.140, 379.680],
    ["M9", 127.140, 381.680],
    ["M9", 127.140, 383.680],
    ["M9", 130.640, 369.680],
    ["M9", 130.640, 371.680],
    ["M9", 130.640, 373.680],
    ["M9", 130.640, 375.680],
    ["M9", 130.640, 377.680],
    ["M9", 130.640, 379.680],
    ["M9", 130.640, 381.680],
    ["M9", 130.640, 383.680],
    ["M9", 134.140, 369.680],
    ["M9", 134.140, 371.680],
    ["M9", 134.140, 373.680],
    ["M9", 134.140, 375.680],
    ["M9", 134.140, 377.680],
    ["M9", 134.140, 379.680],
    ["M9", 134.140, 381.680],
    ["M9", 134.140, 383.680],
    ["M9", 120.140, 465.680],
    ["M9", 120.140, 467.680],
    ["M9", 120.140, 469.680],
    ["M9", 120.140, 471.680],
    ["M9", 120.140, 473.680],
    ["M9", 120.140, 475.680],
    ["M9", 120.140, 477.680],
    ["M9", 120.140, 479.680],
    ["M9", 123.640, 465.680],
    ["M9", 123.640, 467.680],
    ["M9", 123.640, 469.680],
    ["M9", 123.640, 471.680],
    ["M9", 123.640, 473.680],
    ["M9", 123.640, 475.680],
    ["M9", 123.640, 477.680],
    ["M9", 123.640, 479.680],
    ["M9", 127.140, 465.680],
    ["M9", 127.140, 467.680],
    ["M9", 127.140, 469.680],
    ["M9", 127.140, 471.680],
    ["M9", 127.140, 473.680],
    ["M9", 127.140, 475.680],
    ["M9", 127.140, 477.680],
    ["M9", 127.140, 479.680],
    ["M9", 130.640, 465.680],
    ["M9", 130.640, 467.680],
    ["M9", 130.640, 469.680],
    ["M9", 130.640, 471.680],
    ["M9", 130.640, 473.680],
    ["M9", 130.640, 475.680],
    ["M9", 130.640, 477.680],
    ["M9", 130.640, 479.680],
    ["M9", 134.140, 465.680],
    ["M9", 134.140, 467.680],
    ["M9", 134.140, 469.680],
    ["M9", 134.140, 471.680],
    ["M9", 134.140, 473.680],
    ["M9", 134.140, 475.680],
    ["M9", 134.140, 477.680],
    ["M9", 134.140, 479.680],
]
