# MIX OF A GROUP
# The kit has no two-input mux, so mux2 is AO22x1 with a spare inverter on
# its select.
set ::spare_mix {
    inv   INVx1_ASAP7_75t_L    4
    buf   BUFx2_ASAP7_75t_L    2
    nand2 NAND2x1_ASAP7_75t_L  6
    nor2  NOR2x1_ASAP7_75t_L   6
    aoi21 AOI21x1_ASAP7_75t_L  3
    oai21 OAI21x1_ASAP7_75t_L  3
    xor2  XOR2x1_ASAP7_75t_L   2
    mux2  AO22x1_ASAP7_75t_L   2
    dff   DFFHQNx1_ASAP7_75t_L 4
}

# TIES AND CLOCKS
set ::spare_tie_cell TIELOx1_ASAP7_75t_L
set ::spare_tie_fanout 16
set ::spare_clock_pin CLK

# REACH AND SITES
# Every register lies within spare_reach_um (Manhattan, between cell
# centres) of a spare of each kind in a group of its own clock domain. The
# sites below were proposed by flow/spare_sites.py with a radius of
# spare_site_radius_um, from the placements of release 1.6, and kept as
# numbers; the difference is left for legalization and for the placement
# to move. Sites t39 to t44 were added with --keep from the first placement
# with spares, where 27 of the top's registers lay beyond the radius of the
# groups as placed and eight beyond the reach.
set ::spare_reach_um 25.0
set ::spare_site_radius_um 21.0

# GROUPS: name, clock domain, site (um), and the unit (instance name, u_
# left out) with the most registers within the radius of the site
set ::spare_groups(tca_head) {
    {h01 core_clk  47.52 46.44 lanes}
    {h02 core_clk  54.49 20.52 lanes}
    {h03 core_clk  55.30 63.99 lanes}
    {h04 core_clk  33.64 19.44 lanes}
    {h05 core_clk 118.85 90.18 result}
    {h06 core_clk  19.12 86.13 banks}
    {h07 core_clk  66.91 41.04 lanes}
    {h08 core_clk  31.32 55.62 lanes}
    {h09 core_clk  63.40 93.15 attn}
    {h10 core_clk  56.38  9.45 lanes}
    {h11 core_clk  34.13 81.00 lanes}
}

set ::spare_groups(tca_top) {
    {t01 core_clk 120.10 457.11 softmax}
    {t02 core_clk  82.19 459.00 softmax}
    {t03 core_clk 125.44 440.10 softmax}
    {t04 core_clk  11.88  67.77 stream_in}
    {t05 core_clk  11.77 287.28 stream_in}
    {t06 core_clk  11.83 177.12 stream_in}
    {t07 core_clk  11.61 398.25 stream_in}
    {t08 core_clk 143.10 396.09 stream_out}
    {t09 core_clk 143.10  81.00 stream_out}
    {t10 core_clk 143.05 188.19 stream_out}
    {t11 core_clk 143.26 304.02 stream_out}
    {t12 core_clk  88.07 435.78 g_chan}
    {t13 core_clk 117.99 324.81 g_chan}
    {t14 core_clk  14.15 319.95 stream_in}
    {t15 core_clk 141.21 460.89 cdc}
    {t16 core_clk  87.91 467.91 softmax}
    {t17 core_clk  14.90 209.79 stream_in}
    {t18 core_clk  14.85 429.57 stream_in}
    {t19 core_clk 102.60 213.30 g_chan}
    {t20 core_clk  89.53 102.60 g_chan}
    {t21 core_clk  14.20  93.69 stream_in}
    {t22 core_clk 128.74 478.44 softmax}
    {t23 core_clk 146.29 278.64 stream_out}
    {t24 core_clk 143.05 339.93 stream_out}
    {t25 core_clk  57.78 436.59 softmax}
    {t26 core_clk  13.34 382.32 stream_in}
    {t27 core_clk 141.48 212.76 stream_out}
    {t28 core_clk   9.29 159.84 stream_in}
    {t29 core_clk 103.36 441.45 softmax}
    {t30 core_clk   9.61 272.97 stream_in}
    {t31 core_clk  10.64  54.54 stream_in}
    {t32 core_clk 147.31  64.80 stream_out}
    {t33 core_clk  78.25 461.16 softmax}
    {t34 core_clk  42.50 322.92 stream_in}
    {t35 core_clk  87.86 323.73 g_chan}
    {t36 core_clk 143.37 383.40 softmax}
    {t37 core_clk 128.20 439.56 softmax}
    {t38 hclk     133.16 470.07 ahb_regs}
    {t39 core_clk 141.37 433.62 stream_out}
    {t40 core_clk 121.77 463.86 softmax}
    {t41 core_clk 141.70 102.60 stream_out}
    {t42 core_clk  88.61 103.41 g_chan}
    {t43 core_clk  13.88 358.83 stream_in}
    {t44 hclk     132.68 479.52 ahb_regs}
}

# Names: spare_GROUP_KIND_N for a spare, spare_GROUP_tie_N for a tie cell
# and spare_GROUP_tie_N_low for the net that it drives, since a netlist
# cannot give a cell and a wire the same name.
proc spare_name {group kind index} {
    return "spare_${group}_${kind}_${index}"
}
