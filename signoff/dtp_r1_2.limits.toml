include = "signoff/dtp.limits.toml"

# revision 1.2 outline, 85% of release 1.0's die
[[goal]]
figure = "die_area_um2"
max = 2200000
