include = "signoff/rpe.limits.toml"
design = "design.json"

[files]
synth = "build/rpe/synth/rpe.v"
def = "build/rpe/final/rpe.def"
gds = "build/rpe/final/rpe.gds"

# SRAM macro, with the project's model
[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/rpe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rpe_shift.sdc"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and stitched by location after a first global placement"

# Supply feed points for IR
# The NIC's M8 straps are taken every 21.6 um for each supply, VDD at
# y = 10.8 + 21.6 k and VSS at y = 21.6 + 21.6 k um. Each one feeds the block
# where it crosses an M7 strap of its net (VDD at x = 8.264 + 10.8 k, VSS at
# x = 7.56 + 10.8 k um).
[power]
sources.VDD = [
  ["M7", 8.264, 10.8], ["M7", 19.064, 10.8], ["M7", 29.864, 10.8], ["M7", 40.664, 10.8], ["M7", 51.464, 10.8], ["M7", 62.264, 10.8],
  ["M7", 73.064, 10.8], ["M7", 83.864, 10.8], ["M7", 94.664, 10.8], ["M7", 105.464, 10.8], ["M7", 116.264, 10.8], ["M7", 127.064, 10.8],
  ["M7", 137.864, 10.8], ["M7", 148.664, 10.8], ["M7", 159.464, 10.8], ["M7", 170.264, 10.8], ["M7", 181.064, 10.8], ["M7", 191.864, 10.8],
  ["M7", 8.264, 32.4], ["M7", 19.064, 32.4], ["M7", 29.864, 32.4], ["M7", 40.664, 32.4], ["M7", 51.464, 32.4], ["M7", 62.264, 32.4],
  ["M7", 73.064, 32.4], ["M7", 83.864, 32.4], ["M7", 94.664, 32.4], ["M7", 105.464, 32.4], ["M7", 116.264, 32.4], ["M7", 127.064, 32.4],
  ["M7", 137.864, 32.4], ["M7", 148.664, 32.4], ["M7", 159.464, 32.4], ["M7", 170.264, 32.4], ["M7", 181.064, 32.4], ["M7", 191.864, 32.4],
  ["M7", 8.264, 54], ["M7", 19.064, 54], ["M7", 29.864, 54], ["M7", 40.664, 54], ["M7", 51.464, 54], ["M7", 62.264, 54],
  ["M7", 73.064, 54], ["M7", 83.864, 54], ["M7", 94.664, 54], ["M7", 105.464, 54], ["M7", 116.264, 54], ["M7", 127.064, 54],
  ["M7", 137.864, 54], ["M7", 148.664, 54], ["M7", 159.464, 54], ["M7", 170.264, 54], ["M7", 181.064, 54], ["M7", 191.864, 54],
  ["M7", 8.264, 75.6], ["M7", 19.064, 75.6], ["M7", 29.864, 75.6], ["M7", 40.664, 75.6], ["M7", 51.464, 75.6], ["M7", 62.264, 75.6],
  ["M7", 73.064, 75.6], ["M7", 83.864, 75.6], ["M7", 94.664, 75.6], ["M7", 105.464, 75.6], ["M7", 116.264, 75.6], ["M7", 127.064, 75.6],
  ["M7", 137.864, 75.6], ["M7", 148.664, 75.6], ["M7", 159.464, 75.6], ["M7", 170.264, 75.6], ["M7", 181.064, 75.6], ["M7", 191.864, 75.6],
  ["M7", 8.264, 97.2], ["M7", 19.064, 97.2], ["M7", 29.864, 97.2], ["M7", 40.664, 97.2], ["M7", 51.464, 97.2], ["M7", 62.264, 97.2],
  ["M7", 73.064, 97.2], ["M7", 83.864, 97.2], ["M7", 94.664, 97.2], ["M7", 105.464, 97.2], ["M7", 116.264, 97.2], ["M7", 127.064, 97.2],
  ["M7", 137.864, 97.2], ["M7", 148.664, 97.2], ["M7", 159.464, 97.2], ["M7", 170.264, 97.2], ["M7", 181.064, 97.2], ["M7", 191.864, 97.2],
  ["M7", 8.264, 118.8], ["M7", 19.064, 118.8], ["M7", 29.864, 118.8], ["M7", 40.664, 118.8], ["M7", 51.464, 118.8], ["M7", 62.264, 118.8],
  ["M7", 73.064, 118.8], ["M7", 83.864, 118.8], ["M7", 94.664, 118.8], ["M7", 105.464, 118.8], ["M7", 116.264, 118.8],
  ["M7", 8.264, 140.4], ["M7", 19.064, 140.4], ["M7", 29.864, 140.4], ["M7", 40.664, 140.4], ["M7", 51.464, 140.4], ["M7", 62.264, 140.4],
  ["M7", 73.064, 140.4], ["M7", 83.864, 140.4], ["M7", 94.664, 140.4], ["M7", 105.464, 140.4], ["M7", 116.264, 140.4],
  ["M7", 8.264, 162], ["M7", 19.064, 162], ["M7", 29.864, 162], ["M7", 40.664, 162], ["M7", 51.464, 162], ["M7", 62.264, 162],
  ["M7", 73.064, 162], ["M7", 83.864, 162], ["M7", 94.664, 162], ["M7", 105.464, 162], ["M7", 116.264, 162],
  ["M7", 8.264, 183.6], ["M7", 19.064, 183.6], ["M7", 29.864, 183.6], ["M7", 40.664, 183.6], ["M7", 51.464, 183.6], ["M7", 62.264, 183.6],
  ["M7", 73.064, 183.6], ["M7", 83.864, 183.6], ["M7", 94.664, 183.6], ["M7", 105.464, 183.6], ["M7", 116.264, 183.6],
]
sources.VSS = [
  ["M7", 7.56, 21.6], ["M7", 18.36, 21.6], ["M7", 29.16, 21.6], ["M7", 39.96, 21.6], ["M7", 50.76, 21.6], ["M7", 61.56, 21.6],
  ["M7", 72.36, 21.6], ["M7", 83.16, 21.6], ["M7", 93.96, 21.6], ["M7", 104.76, 21.6], ["M7", 115.56, 21.6], ["M7", 126.36, 21.6],
  ["M7", 137.16, 21.6], ["M7", 147.96, 21.6], ["M7", 158.76, 21.6], ["M7", 169.56, 21.6], ["M7", 180.36, 21.6], ["M7", 191.16, 21.6],
  ["M7", 7.56, 43.2], ["M7", 18.36, 43.2], ["M7", 29.16, 43.2], ["M7", 39.96, 43.2], ["M7", 50.76, 43.2], ["M7", 61.56, 43.2],
  ["M7", 72.36, 43.2], ["M7", 83.16, 43.2], ["M7", 93.96, 43.2], ["M7", 104.76, 43.2], ["M7", 115.56, 43.2], ["M7", 126.36, 43.2],
  ["M7", 137.16, 43.2], ["M7", 147.96, 43.2], ["M7", 158.76, 43.2], ["M7", 169.56, 43.2], ["M7", 180.36, 43.2], ["M7", 191.16, 43.2],
  ["M7", 7.56, 64.8], ["M7", 18.36, 64.8], ["M7", 29.16, 64.8], ["M7", 39.96, 64.8], ["M7", 50.76, 64.8], ["M7", 61.56, 64.8],
  ["M7", 72.36, 64.8], ["M7", 83.16, 64.8], ["M7", 93.96, 64.8], ["M7", 104.76, 64.8], ["M7", 115.56, 64.8], ["M7", 126.36, 64.8],
  ["M7", 137.16, 64.8], ["M7", 147.96, 64.8], ["M7", 158.76, 64.8], ["M7", 169.56, 64.8], ["M7", 180.36, 64.8], ["M7", 191.16, 64.8],
  ["M7", 7.56, 86.4], ["M7", 18.36, 86.4], ["M7", 29.16, 86.4], ["M7", 39.96, 86.4], ["M7", 50.76, 86.4], ["M7", 61.56, 86.4],
  ["M7", 72.36, 86.4], ["M7", 83.16, 86.4], ["M7", 93.96, 86.4], ["M7", 104.76, 86.4], ["M7", 115.56, 86.4], ["M7", 126.36, 86.4],
  ["M7", 137.16, 86.4], ["M7", 147.96, 86.4], ["M7", 158.76, 86.4], ["M7", 169.56, 86.4], ["M7", 180.36, 86.4], ["M7", 191.16, 86.4],
  ["M7", 7.56, 108], ["M7", 18.36, 108], ["M7", 29.16, 108], ["M7", 39.96, 108], ["M7", 50.76, 108], ["M7", 61.56, 108],
  ["M7", 72.36, 108], ["M7", 83.16, 108], ["M7", 93.96, 108], ["M7", 104.76, 108], ["M7", 115.56, 108], ["M7", 126.36, 108],
  ["M7", 137.16, 108], ["M7", 147.96, 108], ["M7", 158.76, 108], ["M7", 169.56, 108], ["M7", 180.36, 108], ["M7", 191.16, 108],
  ["M7", 7.56, 129.6], ["M7", 18.36, 129.6], ["M7", 29.16, 129.6], ["M7", 39.96, 129.6], ["M7", 50.76, 129.6], ["M7", 61.56, 129.6],
  ["M7", 72.36, 129.6], ["M7", 83.16, 129.6], ["M7", 93.96, 129.6], ["M7", 104.76, 129.6], ["M7", 115.56, 129.6],
  ["M7", 7.56, 151.2], ["M7", 18.36, 151.2], ["M7", 29.16, 151.2], ["M7", 39.96, 151.2], ["M7", 50.76, 151.2], ["M7", 61.56, 151.2],
  ["M7", 72.36, 151.2], ["M7", 83.16, 151.2], ["M7", 93.96, 151.2], ["M7", 104.76, 151.2], ["M7", 115.56, 151.2],
  ["M7", 7.56, 172.8], ["M7", 18.36, 172.8], ["M7", 29.16, 172.8], ["M7", 39.96, 172.8], ["M7", 50.76, 172.8], ["M7", 61.56, 172.8],
  ["M7", 72.36, 172.8], ["M7", 83.16, 172.8], ["M7", 93.96, 172.8], ["M7", 104.76, 172.8], ["M7", 115.56, 172.8],
  ["M7", 7.56, 194.4], ["M7", 18.36, 194.4], ["M7", 29.16, 194.4], ["M7", 39.96, 194.4], ["M7", 50.76, 194.4], ["M7", 61.56, 194.4],
  ["M7", 72.36, 194.4], ["M7", 83.16, 194.4], ["M7", 93.96, 194.4], ["M7", 104.76, 194.4], ["M7", 115.56, 194.4],
]

# Unnamed bits of the buses
# The interface specification drives every output bit that no field table names low,
# and the CTS type and put kind fields are constants, so these outputs are tied.
[[allow]]
what = "constant_output"
names = [
  "cts_out_data[0]", "cts_out_data[1]", "cts_out_data[2]", "cts_out_data[3]",
  "cts_out_data[8]", "cts_out_data[9]",
  "cts_out_data[10]", "cts_out_data[11]", "cts_out_data[12]", "cts_out_data[13]",
  "cts_out_data[14]", "cts_out_data[15]", "cts_out_data[25]", "cts_out_data[26]",
  "cts_out_data[27]", "cts_out_data[28]", "cts_out_data[29]", "cts_out_data[30]",
  "cts_out_data[31]", "cts_out_data[40]", "cts_out_data[41]", "cts_out_data[42]",
  "cts_out_data[43]", "cts_out_data[44]", "cts_out_data[45]", "cts_out_data[46]",
  "cts_out_data[47]", "cts_out_data[48]", "cts_out_data[49]", "cts_out_data[50]",
  "cts_out_data[51]", "cts_out_data[52]", "cts_out_data[53]", "cts_out_data[54]",
  "cts_out_data[55]", "cts_out_data[56]", "cts_out_data[57]", "cts_out_data[58]",
  "cts_out_data[59]", "cts_out_data[60]", "cts_out_data[61]", "cts_out_data[62]",
  "cts_out_data[63]", "cts_out_data[88]", "cts_out_data[89]", "cts_out_data[90]",
  "cts_out_data[91]", "cts_out_data[92]", "cts_out_data[93]", "cts_out_data[94]",
  "cts_out_data[95]", "cts_out_data[96]", "cts_out_data[97]", "cts_out_data[98]",
  "cts_out_data[99]", "cts_out_data[100]", "cts_out_data[101]", "cts_out_data[102]",
  "cts_out_data[103]", "cts_out_data[104]", "cts_out_data[105]", "cts_out_data[106]",
  "cts_out_data[107]", "cts_out_data[108]", "cts_out_data[109]", "cts_out_data[110]",
  "cts_out_data[111]", "cts_out_data[112]", "cts_out_data[113]", "cts_out_data[114]",
  "cts_out_data[115]", "cts_out_data[116]", "cts_out_data[117]", "cts_out_data[118]",
  "cts_out_data[119]", "cts_out_data[120]", "cts_out_data[121]", "cts_out_data[122]",
  "cts_out_data[123]", "cts_out_data[124]", "cts_out_data[125]", "cts_out_data[126]",
  "cts_out_data[127]", "cts_out_data[167]", "cts_out_data[168]", "cts_out_data[169]",
  "cts_out_data[170]", "cts_out_data[171]", "cts_out_data[172]", "cts_out_data[173]",
  "cts_out_data[174]", "cts_out_data[175]", "cts_out_data[176]", "cts_out_data[177]",
  "cts_out_data[178]", "cts_out_data[179]", "cts_out_data[180]", "cts_out_data[181]",
  "cts_out_data[182]", "cts_out_data[183]", "cts_out_data[184]", "cts_out_data[185]",
  "cts_out_data[186]", "cts_out_data[187]", "cts_out_data[188]", "cts_out_data[189]",
  "cts_out_data[190]", "cts_out_data[191]", "cts_out_data[192]", "cts_out_data[193]",
  "cts_out_data[194]", "cts_out_data[195]", "cts_out_data[196]", "cts_out_data[197]",
  "cts_out_data[198]", "cts_out_data[199]", "cts_out_data[200]", "cts_out_data[201]",
  "cts_out_data[202]", "cts_out_data[203]", "cts_out_data[204]", "cts_out_data[205]",
  "cts_out_data[206]", "cts_out_data[207]", "cts_out_data[208]", "cts_out_data[209]",
  "cts_out_data[210]", "cts_out_data[211]", "cts_out_data[212]", "cts_out_data[213]",
  "cts_out_data[214]", "cts_out_data[215]", "cts_out_data[216]", "cts_out_data[217]",
  "cts_out_data[218]", "cts_out_data[219]", "cts_out_data[220]", "cts_out_data[221]",
  "cts_out_data[222]", "cts_out_data[223]", "cts_out_data[224]", "cts_out_data[225]",
  "cts_out_data[226]", "cts_out_data[227]", "cts_out_data[228]", "cts_out_data[229]",
  "cts_out_data[230]", "cts_out_data[231]", "cts_out_data[232]", "cts_out_data[233]",
  "cts_out_data[234]", "cts_out_data[235]", "cts_out_data[236]", "cts_out_data[237]",
  "cts_out_data[238]", "cts_out_data[239]", "cts_out_data[240]", "cts_out_data[241]",
  "cts_out_data[242]", "cts_out_data[243]", "cts_out_data[244]", "cts_out_data[245]",
  "cts_out_data[246]", "cts_out_data[247]", "cts_out_data[248]", "cts_out_data[249]",
  "cts_out_data[250]", "cts_out_data[251]", "cts_out_data[252]", "cts_out_data[253]",
  "cts_out_data[254]", "cts_out_data[255]", "put_out_data[0]", "put_out_data[1]",
  "put_out_data[2]", "put_out_data[3]", "put_out_data[8]", "put_out_data[9]",
  "put_out_data[10]", "put_out_data[11]", "put_out_data[12]", "put_out_data[13]",
  "put_out_data[14]", "put_out_data[15]", "put_out_data[25]", "put_out_data[26]",
  "put_out_data[27]", "put_out_data[28]", "put_out_data[29]", "put_out_data[30]",
  "put_out_data[31]", "put_out_data[44]", "put_out_data[45]", "put_out_data[46]",
  "put_out_data[47]", "put_out_data[48]", "put_out_data[49]", "put_out_data[50]",
  "put_out_data[51]", "put_out_data[52]", "put_out_data[53]", "put_out_data[54]",
  "put_out_data[55]", "put_out_data[56]", "put_out_data[57]", "put_out_data[58]",
  "put_out_data[59]", "put_out_data[60]", "put_out_data[61]", "put_out_data[62]",
  "put_out_data[63]", "put_out_data[77]", "put_out_data[78]", "put_out_data[79]",
  "put_out_data[80]", "put_out_data[81]", "put_out_data[82]", "put_out_data[83]",
  "put_out_data[84]", "put_out_data[85]", "put_out_data[86]", "put_out_data[87]",
  "put_out_data[88]", "put_out_data[89]", "put_out_data[90]", "put_out_data[91]",
  "put_out_data[92]", "put_out_data[93]", "put_out_data[94]", "put_out_data[95]",
  "put_out_data[96]", "put_out_data[97]", "put_out_data[98]", "put_out_data[99]",
  "put_out_data[100]", "put_out_data[101]", "put_out_data[102]", "put_out_data[103]",
  "put_out_data[104]", "put_out_data[105]", "put_out_data[106]", "put_out_data[107]",
  "put_out_data[108]", "put_out_data[109]", "put_out_data[110]", "put_out_data[111]",
  "put_out_data[112]", "put_out_data[113]", "put_out_data[114]", "put_out_data[115]",
  "put_out_data[116]", "put_out_data[117]", "put_out_data[118]", "put_out_data[119]",
  "put_out_data[120]", "put_out_data[121]", "put_out_data[122]", "put_out_data[123]",
  "put_out_data[124]", "put_out_data[125]", "put_out_data[126]", "put_out_data[127]",
  "put_out_data[176]", "put_out_data[177]", "put_out_data[178]", "put_out_data[179]",
  "put_out_data[180]", "put_out_data[181]", "put_out_data[182]", "put_out_data[183]",
  "put_out_data[184]", "put_out_data[185]", "put_out_data[186]", "put_out_data[187]",
  "put_out_data[188]", "put_out_data[189]", "put_out_data[190]", "put_out_data[191]",
  "put_out_data[231]", "put_out_data[232]", "put_out_data[233]", "put_out_data[234]",
  "put_out_data[235]", "put_out_data[236]", "put_out_data[237]", "put_out_data[238]",
  "put_out_data[239]", "put_out_data[240]", "put_out_data[241]", "put_out_data[242]",
  "put_out_data[243]", "put_out_data[244]", "put_out_data[245]", "put_out_data[246]",
  "put_out_data[247]", "put_out_data[248]", "put_out_data[249]", "put_out_data[250]",
  "put_out_data[251]", "put_out_data[252]", "put_out_data[253]", "put_out_data[254]",
  "put_out_data[255]"
]
reason = "bits that the interface specification leaves unnamed, or fixes as a type code, are driven low or to their constant"

# The same specification ignores input bits that no field table names.
[[allow]]
what = "unread_input"
names = [
  "pkt_in_data[8]", "pkt_in_data[9]", "pkt_in_data[10]", "pkt_in_data[11]", "pkt_in_data[12]",
  "pkt_in_data[13]", "pkt_in_data[14]", "pkt_in_data[15]", "pkt_in_data[25]",
  "pkt_in_data[26]", "pkt_in_data[27]", "pkt_in_data[28]", "pkt_in_data[29]",
  "pkt_in_data[30]", "pkt_in_data[31]", "pkt_in_data[44]", "pkt_in_data[45]",
  "pkt_in_data[46]", "pkt_in_data[47]", "pkt_in_data[60]", "pkt_in_data[61]",
  "pkt_in_data[62]", "pkt_in_data[63]", "pkt_in_data[96]", "pkt_in_data[97]",
  "pkt_in_data[98]", "pkt_in_data[99]", "pkt_in_data[100]", "pkt_in_data[101]",
  "pkt_in_data[102]", "pkt_in_data[103]", "pkt_in_data[104]", "pkt_in_data[105]",
  "pkt_in_data[106]", "pkt_in_data[107]", "pkt_in_data[108]", "pkt_in_data[109]",
  "pkt_in_data[110]", "pkt_in_data[111]", "pkt_in_data[112]", "pkt_in_data[113]",
  "pkt_in_data[114]", "pkt_in_data[115]", "pkt_in_data[116]", "pkt_in_data[117]",
  "pkt_in_data[118]", "pkt_in_data[119]", "pkt_in_data[120]", "pkt_in_data[121]",
  "pkt_in_data[122]", "pkt_in_data[123]", "pkt_in_data[124]", "pkt_in_data[125]",
  "pkt_in_data[126]", "pkt_in_data[127]", "pkt_in_data[167]", "pkt_in_data[168]",
  "pkt_in_data[169]", "pkt_in_data[170]", "pkt_in_data[171]", "pkt_in_data[172]",
  "pkt_in_data[173]", "pkt_in_data[174]", "pkt_in_data[175]", "pkt_in_data[176]",
  "pkt_in_data[177]", "pkt_in_data[178]", "pkt_in_data[179]", "pkt_in_data[180]",
  "pkt_in_data[181]", "pkt_in_data[182]", "pkt_in_data[183]", "pkt_in_data[184]",
  "pkt_in_data[185]", "pkt_in_data[186]", "pkt_in_data[187]", "pkt_in_data[188]",
  "pkt_in_data[189]", "pkt_in_data[190]", "pkt_in_data[191]", "pkt_in_data[192]",
  "pkt_in_data[193]", "pkt_in_data[194]", "pkt_in_data[195]", "pkt_in_data[196]",
  "pkt_in_data[197]", "pkt_in_data[198]", "pkt_in_data[199]", "pkt_in_data[200]",
  "pkt_in_data[201]", "pkt_in_data[202]", "pkt_in_data[203]", "pkt_in_data[204]",
  "pkt_in_data[205]", "pkt_in_data[206]", "pkt_in_data[207]", "pkt_in_data[208]",
  "pkt_in_data[209]", "pkt_in_data[210]", "pkt_in_data[211]", "pkt_in_data[212]",
  "pkt_in_data[213]", "pkt_in_data[214]", "pkt_in_data[215]", "pkt_in_data[216]",
  "pkt_in_data[217]", "pkt_in_data[218]", "pkt_in_data[219]", "pkt_in_data[220]",
  "pkt_in_data[221]", "pkt_in_data[222]", "pkt_in_data[223]", "pkt_in_data[224]",
  "pkt_in_data[225]", "pkt_in_data[226]", "pkt_in_data[227]", "pkt_in_data[228]",
  "pkt_in_data[229]", "pkt_in_data[230]", "pkt_in_data[231]", "pkt_in_data[232]",
  "pkt_in_data[233]", "pkt_in_data[234]", "pkt_in_data[235]", "pkt_in_data[236]",
  "pkt_in_data[237]", "pkt_in_data[238]", "pkt_in_data[239]", "pkt_in_data[240]",
  "pkt_in_data[241]", "pkt_in_data[242]", "pkt_in_data[243]", "pkt_in_data[244]",
  "pkt_in_data[245]", "pkt_in_data[246]", "pkt_in_data[247]", "pkt_in_data[248]",
  "pkt_in_data[249]", "pkt_in_data[250]", "pkt_in_data[251]", "pkt_in_data[252]",
  "pkt_in_data[253]", "pkt_in_data[254]", "pkt_in_data[255]", "cmd_in_data[28]",
  "cmd_in_data[29]", "cmd_in_data[30]", "cmd_in_data[31]", "cmd_in_data[112]",
  "cmd_in_data[113]", "cmd_in_data[114]", "cmd_in_data[115]", "cmd_in_data[116]",
  "cmd_in_data[117]", "cmd_in_data[118]", "cmd_in_data[119]", "cmd_in_data[120]",
  "cmd_in_data[121]", "cmd_in_data[122]", "cmd_in_data[123]", "cmd_in_data[124]",
  "cmd_in_data[125]", "cmd_in_data[126]", "cmd_in_data[127]"
]
reason = "bits that the interface specification leaves unnamed are ignored on input"

# Own checks, each planted with a fault that it must catch
[[fault]]
name = "scan_chain_broken"
build = "python3 tests/faults/scan_chain_fault.py build/rpe/final/rpe.v build/rpe/scan_stitch/chains.txt build/rpe/final/rpe.v swap 5 400 900"
command = "make scan-shift"
says = "chain 5 FAIL"
needs = ["build/rpe/final/rpe.v", "build/rpe/scan_stitch/chains.txt"]

[[fault]]
name = "macro_rotated"
build = "python3 tests/faults/macro_rotated.py build/rpe/final/rpe.def"
command = "make check-routed"
says = "FAIL macros"
needs = ["build/rpe/final/rpe.def"]

[[fault]]
name = "slvt_swap"
build = "python3 tests/faults/slvt_swap.py build/rpe/final/rpe.def"
command = "make check-routed"
says = "FAIL slvt share"
needs = ["build/rpe/final/rpe.def"]

[[fault]]
name = "slvt_swap_placed"
build = "python3 tests/faults/slvt_swap.py build/rpe/place/rpe.def"
command = "make check-placed"
says = "FAIL slvt share"
needs = ["build/rpe/place/rpe.def"]

[[fault]]
name = "pin_wrong_edge"
build = "python3 tests/faults/pin_wrong_edge.py build/rpe/final/rpe.def"
command = "make check-routed"
says = "FAIL pin sides"
needs = ["build/rpe/final/rpe.def"]

[[fault]]
name = "wire_on_m8"
build = "python3 tests/faults/wire_on_m8.py build/rpe/final/rpe.def"
command = "make check-routed"
says = "FAIL routed layers"
needs = ["build/rpe/final/rpe.def"]

[[fault]]
name = "bus_plan_drops_put_station"
build = "python3 tests/faults/drop_bus_station.py"
command = "python3 scripts/check_bus_stations doc/bus_plan.rst rtl"
says = "u_send_engine.u_egress.u_station_put_0 listed on 0 buses"

[[fault]]
name = "xcheck_unreset_valid"
patch = "tests/faults/xcheck_unreset_valid.patch"
command = "make xcheck"
says = "xcheck: FAIL"
