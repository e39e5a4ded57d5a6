# Supply feed points of flow_exporter's bumps, written by scripts/bump_sources.py
# from the routed DEF: 44 VDD and 44 VSS bumps on a 43.2 um grid

[power]
sources.VDD = [["M9", 9.360, 11.600], ["M9", 9.360, 13.760], ["M9", 9.360, 15.920], ["M9", 9.360, 18.080], ["M9", 9.360, 20.240], ["M9", 9.360, 22.400], ["M9", 9.360, 24.560], ["M9", 9.360, 26.720], ["M9", 9.360, 28.880], ["M9", 9.360, 31.040], ["M9", 95.760, 11.600], ["M9", 95.760, 13.760], ["M9", 95.760, 15.920], ["M9", 95.760, 18.080], ["M9", 95.760, 20.240], ["M9", 95.760, 22.400], ["M9", 95.760, 24.560], ["M9", 95.760, 26.720], ["M9", 95.760, 28.880], ["M9", 95.760, 31.040], ["M9", 182.160, 11.600], ["M9", 182.160, 13.760], ["M9", 182.160, 15.920], ["M9", 182.160, 18.080], ["M9", 182.160, 20.240], ["M9", 182.160, 22.400], ["M9", 182.160, 24.560], ["M9", 182.160, 26.720], ["M9", 182.160, 28.880], ["M9", 182.160, 31.040], ["M9", 268.560, 11.600], ["M9", 268.560, 13.760], ["M9", 268.560, 15.920], ["M9", 268.560, 18.080], ["M9", 268.560, 20.240], ["M9", 268.560, 22.400], ["M9", 268.560, 24.560], ["M9", 268.560, 26.720], ["M9", 268.560, 28.880], ["M9", 268.560, 31.040], ["M9", 360.516, 28.880], ["M9", 360.516, 31.040], ["M9", 354.960, 11.600], ["M9", 354.960, 13.760], ["M9", 354.960, 15.920], ["M9", 354.960, 18.080], ["M9", 354.960, 20.240], ["M9", 354.960, 22.400], ["M9", 354.960, 24.560], ["M9", 354.960, 26.720], ["M9", 354.960, 28.880], ["M9", 354.960, 31.040], ["M9", 441.360, 11.600], ["M9", 441.360, 13.760], ["M9", 441.360, 15.920], ["M9", 441.360, 18.080], ["M9", 441.360, 20.240], ["M9", 441.360, 22.400], ["M9", 441.360, 24.560], ["M9", 441.360, 26.720], ["M9", 441.360, 28.880], ["M9", 441.360, 31.040], ["M9", 52.560, 54.800], ["M9", 52.560, 56.960], ["M9", 52.560, 59.120], ["M9", 52.560, 61.280], ["M9", 52.560, 63.440], ["M9", 52.560, 65.600], ["M9", 52.560, 67.760], ["M9", 52.560, 69.920], ["M9", 52.560, 72.080], ["M9", 52.560, 74.240], ["M9", 138.960, 54.800], ["M9", 138.960, 56.960], ["M9", 138.960, 59.120], ["M9", 138.960, 61.280], ["M9", 138.960, 63.440], ["M9", 138.960, 65.600], ["M9", 138.960, 67.760], ["M9", 138.960, 69.920], ["M9", 138.960, 72.080], ["M9", 138.960, 74.240], ["M9", 225.360, 54.800], ["M9", 225.360, 56.960], ["M9", 225.360, 59.120], ["M9", 225.360, 61.280], ["M9", 225.360, 63.440], ["M9", 225.360, 65.600], ["M9", 225.360, 67.760], ["M9", 225.360, 69.920], ["M9", 225.360, 72.080], ["M9", 225.360, 74.240], ["M9", 311.760, 54.800], ["M9", 311.760, 56.960], ["M9", 311.760, 59.120], ["M9", 311.760, 61.280], ["M9", 311.760, 63.440], ["M9", 311.760, 65.600], ["M9", 311.760, 67.760], ["M9", 311.760, 69.920], ["M9", 311.760, 72.080], ["M9", 311.760, 74.240], ["M9", 398.160, 54.800], ["M9", 398.160, 56.960], ["M9", 398.160, 59.120], ["M9", 398.160, 61.280], ["M9", 398.160, 63.440], ["M9", 398.160, 65.600], ["M9", 398.160, 67.760], ["M9", 398.160, 69.920], ["M9", 398.160, 72.080], ["M9", 398.160, 74.240], ["M9", 9.360, 98.000], ["M9", 9.360, 100.160], ["M9", 9.360, 102.320], ["M9", 9.360, 104.480], ["M9", 9.360, 106.640], ["M9", 9.360, 108.800], ["M9", 9.360, 110.960], ["M9", 9.360, 113.120], ["M9", 9.360, 115.280], ["M9", 9.360, 117.440], ["M9", 95.760, 98.000], ["M9", 95.760, 100.160], ["M9", 95.760, 102.320], ["M9", 95.760, 104.480], ["M9", 95.760, 106.640], ["M9", 95.760, 108.800], ["M9", 95.760, 110.960], ["M9", 95.760, 113.120], ["M9", 95.760, 115.280], ["M9", 95.760, 117.440], ["M9", 182.160, 98.000], ["M9", 182.160, 100.160], ["M9", 182.160, 102.320], ["M9", 182.160, 104.480], ["M9", 182.160, 106.640], ["M9", 182.160, 108.800], ["M9", 182.160, 110.960], ["M9", 182.160, 113.120], ["M9", 182.160, 115.280], ["M9", 182.160, 117.440], ["M9", 268.560, 98.000], ["M9", 268.560, 100.160], ["M9", 268.560, 102.320], ["M9", 268.560, 104.480], ["M9", 268.560, 106.640], ["M9", 268.560, 108.800], ["M9", 268.560, 110.960], ["M9", 268.560, 113.120], ["M9", 268.560, 115.280], ["M9", 268.560, 117.440], ["M9", 354.960, 98.000], ["M9", 354.960, 100.160], ["M9", 354.960, 102.320], ["M9", 354.960, 104.480], ["M9", 354.960, 106.640], ["M9", 354.960, 108.800], ["M9", 354.960, 110.960], ["M9", 354.960, 113.120], ["M9", 354.960, 115.280], ["M9", 354.960, 117.440], ["M9", 441.360, 98.000], ["M9", 441.360, 100.160], ["M9", 441.360, 102.320], ["M9", 441.360, 104.480], ["M9", 441.360, 106.640], ["M9", 441.360, 108.800], ["M9", 441.360, 110.960], ["M9", 441.360, 113.120], ["M9", 441.360, 115.280], ["M9", 441.360, 117.440], ["M9", 52.560, 141.200], ["M9", 52.560, 143.360], ["M9", 52.560, 145.520], ["M9", 52.560, 147.680], ["M9", 52.560, 149.840], ["M9", 52.560, 152.000], ["M9", 52.560, 154.160], ["M9", 52.560, 156.320], ["M9", 52.560, 158.480], ["M9", 52.560, 160.640], ["M9", 138.960, 141.200], ["M9", 138.960, 143.360], ["M9", 138.960, 145.520], ["M9", 138.960, 147.680], ["M9", 138.960, 149.840], ["M9", 138.960, 152.000], ["M9", 138.960, 154.160], ["M9", 138.960, 156.320], ["M9", 138.960, 158.480], ["M9", 138.960, 160.640], ["M9", 225.360, 141.200], ["M9", 225.360, 143.360], ["M9", 225.360, 145.520], ["M9", 225.360, 147.680], ["M9", 225.360, 149.840], ["M9", 225.360, 152.000], ["M9", 225.360, 154.160], ["M9", 225.360, 156.320], ["M9", 225.360, 158.480], ["M9", 225.360, 160.640], ["M9", 311.760, 141.200], ["M9", 311.760, 143.360], ["M9", 311.760, 145.520], ["M9", 311.760, 147.680], ["M9", 311.760, 149.840], ["M9", 311.760, 152.000], ["M9", 311.760, 154.160], ["M9", 311.760, 156.320], ["M9", 311.760, 158.480], ["M9", 311.760, 160.640], ["M9", 398.160, 141.200], ["M9", 398.160, 143.360], ["M9", 398.160, 145.520], ["M9", 398.160, 147.680], ["M9", 398.160, 149.840], ["M9", 398.160, 152.000], ["M9", 398.160, 154.160], ["M9", 398.160, 156.320], ["M9", 398.160, 158.480], ["M9", 398.160, 160.640], ["M9", 9.360, 184.400], ["M9", 9.360, 186.560], ["M9", 9.360, 188.720], ["M9", 9.360, 190.880], ["M9", 9.360, 193.040], ["M9", 9.360, 195.200], ["M9", 9.360, 197.360], ["M9", 9.360, 199.520], ["M9", 9.360, 201.680], ["M9", 9.360, 203.840], ["M9", 95.760, 184.400], ["M9", 95.760, 186.560], ["M9", 95.760, 188.720], ["M9", 95.760, 190.880], ["M9", 95.760, 193.040], ["M9", 95.760, 195.200], ["M9", 95.760, 197.360], ["M9", 95.760, 199.520], ["M9", 95.760, 201.680], ["M9", 95.760, 203.840], ["M9", 182.160, 184.400], ["M9", 182.160, 186.560], ["M9", 182.160, 188.720], ["M9", 182.160, 190.880], ["M9", 182.160, 193.040], ["M9", 182.160, 195.200], ["M9", 182.160, 197.360], ["M9", 182.160, 199.520], ["M9", 182.160, 201.680], ["M9", 182.160, 203.840], ["M9", 268.560, 184.400], ["M9", 268.560, 186.560], ["M9", 268.560, 188.720], ["M9", 268.560, 190.880], ["M9", 268.560, 193.040], ["M9", 268.560, 195.200], ["M9", 268.560, 197.360], ["M9", 268.560, 199.520], ["M9", 268.560, 201.680], ["M9", 268.560, 203.840], ["M9", 354.960, 184.400], ["M9", 354.960, 186.560], ["M9", 354.960, 188.720], ["M9", 354.960, 190.880], ["M9", 354.960, 193.040], ["M9", 354.960, 195.200], ["M9", 354.960, 197.360], ["M9", 354.960, 199.520], ["M9", 354.960, 201.680], ["M9", 354.960, 203.840], ["M9", 441.360, 184.400], ["M9", 441.360, 186.560], ["M9", 441.360, 188.720], ["M9", 441.360, 190.880], ["M9", 441.360, 193.040], ["M9", 441.360, 195.200], ["M9", 441.360, 197.360], ["M9", 441.360, 199.520], ["M9", 441.360, 201.680], ["M9", 441.360, 203.840], ["M9", 52.560, 227.600], ["M9", 52.560, 229.760], ["M9", 52.560, 231.920], ["M9", 52.560, 234.080], ["M9", 52.560, 236.240], ["M9", 52.560, 238.400], ["M9", 52.560, 240.560], ["M9", 52.560, 242.720], ["M9", 52.560, 244.880], ["M9", 52.560, 247.040], ["M9", 138.960, 227.600], ["M9", 138.960, 229.760], ["M9", 138.960, 231.920], ["M9", 138.960, 234.080], ["M9", 138.960, 236.240], ["M9", 138.960, 238.400], ["M9", 138.960, 240.560], ["M9", 138.960, 242.720], ["M9", 138.960, 244.880], ["M9", 138.960, 247.040], ["M9", 225.360, 227.600], ["M9", 225.360, 229.760], ["M9", 225.360, 231.920], ["M9", 225.360, 234.080], ["M9", 225.360, 236.240], ["M9", 225.360, 238.400], ["M9", 225.360, 240.560], ["M9", 225.360, 242.720], ["M9", 225.360, 244.880], ["M9", 225.360, 247.040], ["M9", 311.760, 227.600], ["M9", 311.760, 229.760], ["M9", 311.760, 231.920], ["M9", 311.760, 234.080], ["M9", 311.760, 236.240], ["M9", 311.760, 238.400], ["M9", 311.760, 240.560], ["M9", 311.760, 242.720], ["M9", 311.760, 244.880], ["M9", 311.760, 247.040], ["M9", 398.160, 227.600], ["M9", 398.160, 229.760], ["M9", 398.160, 231.920], ["M9", 398.160, 234.080], ["M9", 398.160, 236.240], ["M9", 398.160, 238.400], ["M9", 398.160, 240.560], ["M9", 398.160, 242.720], ["M9", 398.160, 244.880], ["M9", 398.160, 247.040], ["M9", 9.360, 270.800], ["M9", 9.360, 272.960], ["M9", 9.360, 275.120], ["M9", 9.360, 277.280], ["M9", 9.360, 279.440], ["M9", 9.360, 281.600], ["M9", 9.360, 283.760], ["M9", 9.360, 285.920], ["M9", 9.360, 288.080], ["M9", 9.360, 290.240], ["M9", 95.760, 270.800], ["M9", 95.760, 272.960], ["M9", 95.760, 275.120], ["M9", 95.760, 277.280], ["M9", 95.760, 279.440], ["M9", 95.760, 281.600], ["M9", 95.760, 283.760], ["M9", 95.760, 285.920], ["M9", 95.760, 288.080], ["M9", 95.760, 290.240], ["M9", 182.160, 270.800], ["M9", 182.160, 272.960], ["M9", 182.160, 275.120], ["M9", 182.160, 277.280], ["M9", 182.160, 279.440], ["M9", 182.160, 281.600], ["M9", 182.160, 283.760], ["M9", 182.160, 285.920], ["M9", 182.160, 288.080], ["M9", 182.160, 290.240], ["M9", 268.560, 270.800], ["M9", 268.560, 272.960], ["M9", 268.560, 275.120], ["M9", 268.560, 277.280], ["M9", 268.560, 279.440], ["M9", 268.560, 281.600], ["M9", 268.560, 283.760], ["M9", 268.560, 285.920], ["M9", 268.560, 288.080], ["M9", 268.560, 290.240], ["M9", 354.960, 270.800], ["M9", 354.960, 272.960], ["M9", 354.960, 275.120], ["M9", 354.960, 277.280], ["M9", 354.960, 279.440], ["M9", 354.960, 281.600], ["M9", 354.960, 283.760], ["M9", 354.960, 285.920], ["M9", 354.960, 288.080], ["M9", 354.960, 290.240], ["M9", 441.360, 270.800], ["M9", 441.360, 272.960], ["M9", 441.360, 275.120], ["M9", 441.360, 277.280], ["M9", 441.360, 279.440], ["M9", 441.360, 281.600], ["M9", 441.360, 283.760], ["M9", 441.360, 285.920], ["M9", 441.360, 288.080], ["M9", 441.360, 290.240], ["M9", 52.560, 314.000], ["M9", 52.560, 316.160], ["M9", 52.560, 318.320], ["M9", 52.560, 320.480], ["M9", 52.560, 322.640], ["M9", 52.560, 324.800], ["M9", 52.560, 326.960], ["M9", 52.560, 329.120], ["M9", 52.560, 331.280], ["M9", 52.560, 333.440], ["M9", 138.960, 314.000], ["M9", 138.960, 316.160], ["M9", 138.960, 318.320], ["M9", 138.960, 320.480], ["M9", 138.960, 322.640], ["M9", 138.960, 324.800], ["M9", 138.960, 326.960], ["M9", 138.960, 329.120], ["M9", 138.960, 331.280], ["M9", 138.960, 333.440], ["M9", 225.360, 314.000], ["M9", 225.360, 316.160], ["M9", 225.360, 318.320], ["M9", 225.360, 320.480], ["M9", 225.360, 322.640], ["M9", 225.360, 324.800], ["M9", 225.360, 326.960], ["M9", 225.360, 329.120], ["M9", 225.360, 331.280], ["M9", 225.360, 333.440], ["M9", 311.760, 314.000], ["M9", 311.760, 316.160], ["M9", 311.760, 318.320], ["M9", 311.760, 320.480], ["M9", 311.760, 322.640], ["M9", 311.760, 324.800], ["M9", 311.760, 326.960], ["M9", 311.760, 329.120], ["M9", 311.760, 331.280], ["M9", 311.760, 333.440], ["M9", 398.160, 314.000], ["M9", 398.160, 316.160], ["M9", 398.160, 318.320], ["M9", 398.160, 320.480], ["M9", 398.160, 322.640], ["M9", 398.160, 324.800], ["M9", 398.160, 326.960], ["M9", 398.160, 329.120], ["M9", 398.160, 331.280], ["M9", 398.160, 333.440]]
sources.VSS = [["M9", 49.360, 11.600], ["M9", 49.360, 13.760], ["M9", 49.360, 15.920], ["M9", 49.360, 18.080], ["M9", 49.360, 20.240], ["M9", 49.360, 22.400], ["M9", 49.360, 24.560], ["M9", 49.360, 26.720], ["M9", 49.360, 28.880], ["M9", 49.360, 31.040], ["M9", 135.760, 11.600], ["M9", 135.760, 13.760], ["M9", 135.760, 15.920], ["M9", 135.760, 18.080], ["M9", 135.760, 20.240], ["M9", 135.760, 22.400], ["M9", 135.760, 24.560], ["M9", 135.760, 26.720], ["M9", 135.760, 28.880], ["M9", 135.760, 31.040], ["M9", 222.160, 11.600], ["M9", 222.160, 13.760], ["M9", 222.160, 15.920], ["M9", 222.160, 18.080], ["M9", 222.160, 20.240], ["M9", 222.160, 22.400], ["M9", 222.160, 24.560], ["M9", 222.160, 26.720], ["M9", 222.160, 28.880], ["M9", 222.160, 31.040], ["M9", 308.560, 11.600], ["M9", 308.560, 13.760], ["M9", 308.560, 15.920], ["M9", 308.560, 18.080], ["M9", 308.560, 20.240], ["M9", 308.560, 22.400], ["M9", 308.560, 24.560], ["M9", 308.560, 26.720], ["M9", 308.560, 28.880], ["M9", 308.560, 31.040], ["M9", 394.960, 11.600], ["M9", 394.960, 13.760], ["M9", 394.960, 15.920], ["M9", 394.960, 18.080], ["M9", 394.960, 20.240], ["M9", 394.960, 22.400], ["M9", 394.960, 24.560], ["M9", 394.960, 26.720], ["M9", 394.960, 28.880], ["M9", 394.960, 31.040], ["M9", 6.160, 54.800], ["M9", 6.160, 56.960], ["M9", 6.160, 59.120], ["M9", 6.160, 61.280], ["M9", 6.160, 63.440], ["M9", 6.160, 65.600], ["M9", 6.160, 67.760], ["M9", 6.160, 69.920], ["M9", 6.160, 72.080], ["M9", 6.160, 74.240], ["M9", 92.560, 54.800], ["M9", 92.560, 56.960], ["M9", 92.560, 59.120], ["M9", 92.560, 61.280], ["M9", 92.560, 63.440], ["M9", 92.560, 65.600], ["M9", 92.560, 67.760], ["M9", 92.560, 69.920], ["M9", 92.560, 72.080], ["M9", 92.560, 74.240], ["M9", 178.960, 54.800], ["M9", 178.960, 56.960], ["M9", 178.960, 59.120], ["M9", 178.960, 61.280], ["M9", 178.960, 63.440], ["M9", 178.960, 65.600], ["M9", 178.960, 67.760], ["M9", 178.960, 69.920], ["M9", 178.960, 72.080], ["M9", 178.960, 74.240], ["M9", 265.360, 54.800], ["M9", 265.360, 56.960], ["M9", 265.360, 59.120], ["M9", 265.360, 61.280], ["M9", 265.360, 63.440], ["M9", 265.360, 65.600], ["M9", 265.360, 67.760], ["M9", 265.360, 69.920], ["M9", 265.360, 72.080], ["M9", 265.360, 74.240], ["M9", 360.516, 54.800], ["M9", 360.516, 56.960], ["M9", 360.516, 59.120], ["M9", 360.516, 61.280], ["M9", 360.516, 63.440], ["M9", 360.516, 65.600], ["M9", 360.516, 67.760], ["M9", 360.516, 69.920], ["M9", 360.516, 72.080], ["M9", 360.516, 74.240], ["M9", 351.760, 54.800], ["M9", 351.760, 56.960], ["M9", 351.760, 59.120], ["M9", 351.760, 61.280], ["M9", 351.760, 63.440], ["M9", 351.760, 65.600], ["M9", 351.760, 67.760], ["M9", 351.760, 69.920], ["M9", 351.760, 72.080], ["M9", 351.760, 74.240], ["M9", 438.160, 54.800], ["M9", 438.160, 56.960], ["M9", 438.160, 59.120], ["M9", 438.160, 61.280], ["M9", 438.160, 63.440], ["M9", 438.160, 65.600], ["M9", 438.160, 67.760], ["M9", 438.160, 69.920], ["M9", 438.160, 72.080], ["M9", 438.160, 74.240], ["M9", 49.360, 98.000], ["M9", 49.360, 100.160], ["M9", 49.360, 102.320], ["M9", 49.360, 104.480], ["M9", 49.360, 106.640], ["M9", 49.360, 108.800], ["M9", 49.360, 110.960], ["M9", 49.360, 113.120], ["M9", 49.360, 115.280], ["M9", 49.360, 117.440], ["M9", 135.760, 98.000], ["M9", 135.760, 100.160], ["M9", 135.760, 102.320], ["M9", 135.760, 104.480], ["M9", 135.760, 106.640], ["M9", 135.760, 108.800], ["M9", 135.760, 110.960], ["M9", 135.760, 113.120], ["M9", 135.760, 115.280], ["M9", 135.760, 117.440], ["M9", 222.160, 98.000], ["M9", 222.160, 100.160], ["M9", 222.160, 102.320], ["M9", 222.160, 104.480], ["M9", 222.160, 106.640], ["M9", 222.160, 108.800], ["M9", 222.160, 110.960], ["M9", 222.160, 113.120], ["M9", 222.160, 115.280], ["M9", 222.160, 117.440], ["M9", 308.560, 98.000], ["M9", 308.560, 100.160], ["M9", 308.560, 102.320], ["M9", 308.560, 104.480], ["M9", 308.560, 106.640], ["M9", 308.560, 108.800], ["M9", 308.560, 110.960], ["M9", 308.560, 113.120], ["M9", 308.560, 115.280], ["M9", 308.560, 117.440], ["M9", 394.960, 98.000], ["M9", 394.960, 100.160], ["M9", 394.960, 102.320], ["M9", 394.960, 104.480], ["M9", 394.960, 106.640], ["M9", 394.960, 108.800], ["M9", 394.960, 110.960], ["M9", 394.960, 113.120], ["M9", 394.960, 115.280], ["M9", 394.960, 117.440], ["M9", 6.160, 141.200], ["M9", 6.160, 143.360], ["M9", 6.160, 145.520], ["M9", 6.160, 147.680], ["M9", 6.160, 149.840], ["M9", 6.160, 152.000], ["M9", 6.160, 154.160], ["M9", 6.160, 156.320], ["M9", 6.160, 158.480], ["M9", 6.160, 160.640], ["M9", 92.560, 141.200], ["M9", 92.560, 143.360], ["M9", 92.560, 145.520], ["M9", 92.560, 147.680], ["M9", 92.560, 149.840], ["M9", 92.560, 152.000], ["M9", 92.560, 154.160], ["M9", 92.560, 156.320], ["M9", 92.560, 158.480], ["M9", 92.560, 160.640], ["M9", 178.960, 141.200], ["M9", 178.960, 143.360], ["M9", 178.960, 145.520], ["M9", 178.960, 147.680], ["M9", 178.960, 149.840], ["M9", 178.960, 152.000], ["M9", 178.960, 154.160], ["M9", 178.960, 156.320], ["M9", 178.960, 158.480], ["M9", 178.960, 160.640], ["M9", 265.360, 141.200], ["M9", 265.360, 143.360], ["M9", 265.360, 145.520], ["M9", 265.360, 147.680], ["M9", 265.360, 149.840], ["M9", 265.360, 152.000], ["M9", 265.360, 154.160], ["M9", 265.360, 156.320], ["M9", 265.360, 158.480], ["M9", 265.360, 160.640], ["M9", 360.516, 141.200], ["M9", 360.516, 143.360], ["M9", 360.516, 145.520], ["M9", 360.516, 147.680], ["M9", 360.516, 149.840], ["M9", 360.516, 152.000], ["M9", 360.516, 154.160], ["M9", 360.516, 156.320], ["M9", 360.516, 158.480], ["M9", 360.516, 160.640], ["M9", 351.760, 141.200], ["M9", 351.760, 143.360], ["M9", 351.760, 145.520], ["M9", 351.760, 147.680], ["M9", 351.760, 149.840], ["M9", 351.760, 152.000], ["M9", 351.760, 154.160], ["M9", 351.760, 156.320], ["M9", 351.760, 158.480], ["M9", 351.760, 160.640], ["M9", 438.160, 141.200], ["M9", 438.160, 143.360], ["M9", 438.160, 145.520], ["M9", 438.160, 147.680], ["M9", 438.160, 149.840], ["M9", 438.160, 152.000], ["M9", 438.160, 154.160], ["M9", 438.160, 156.320], ["M9", 438.160, 158.480], ["M9", 438.160, 160.640], ["M9", 49.360, 184.400], ["M9", 49.360, 186.560], ["M9", 49.360, 188.720], ["M9", 49.360, 190.880], ["M9", 49.360, 193.040], ["M9", 49.360, 195.200], ["M9", 49.360, 197.360], ["M9", 49.360, 199.520], ["M9", 49.360, 201.680], ["M9", 49.360, 203.840], ["M9", 135.760, 184.400], ["M9", 135.760, 186.560], ["M9", 135.760, 188.720], ["M9", 135.760, 190.880], ["M9", 135.760, 193.040], ["M9", 135.760, 195.200], ["M9", 135.760, 197.360], ["M9", 135.760, 199.520], ["M9", 135.760, 201.680], ["M9", 135.760, 203.840], ["M9", 222.160, 184.400], ["M9", 222.160, 186.560], ["M9", 222.160, 188.720], ["M9", 222.160, 190.880], ["M9", 222.160, 193.040], ["M9", 222.160, 195.200], ["M9", 222.160, 197.360], ["M9", 222.160, 199.520], ["M9", 222.160, 201.680], ["M9", 222.160, 203.840], ["M9", 308.560, 184.400], ["M9", 308.560, 186.560], ["M9", 308.560, 188.720], ["M9", 308.560, 190.880], ["M9", 308.560, 193.040], ["M9", 308.560, 195.200], ["M9", 308.560, 197.360], ["M9", 308.560, 199.520], ["M9", 308.560, 201.680], ["M9", 308.560, 203.840], ["M9", 394.960, 184.400], ["M9", 394.960, 186.560], ["M9", 394.960, 188.720], ["M9", 394.960, 190.880], ["M9", 394.960, 193.040], ["M9", 394.960, 195.200], ["M9", 394.960, 197.360], ["M9", 394.960, 199.520], ["M9", 394.960, 201.680], ["M9", 394.960, 203.840], ["M9", 6.160, 227.600], ["M9", 6.160, 229.760], ["M9", 6.160, 231.920], ["M9", 6.160, 234.080], ["M9", 6.160, 236.240], ["M9", 6.160, 238.400], ["M9", 6.160, 240.560], ["M9", 6.160, 242.720], ["M9", 6.160, 244.880], ["M9", 6.160, 247.040], ["M9", 92.560, 227.600], ["M9", 92.560, 229.760], ["M9", 92.560, 231.920], ["M9", 92.560, 234.080], ["M9", 92.560, 236.240], ["M9", 92.560, 238.400], ["M9", 92.560, 240.560], ["M9", 92.560, 242.720], ["M9", 92.560, 244.880], ["M9", 92.560, 247.040], ["M9", 178.960, 227.600], ["M9", 178.960, 229.760], ["M9", 178.960, 231.920], ["M9", 178.960, 234.080], ["M9", 178.960, 236.240], ["M9", 178.960, 238.400], ["M9", 178.960, 240.560], ["M9", 178.960, 242.720], ["M9", 178.960, 244.880], ["M9", 178.960, 247.040], ["M9", 265.360, 227.600], ["M9", 265.360, 229.760], ["M9", 265.360, 231.920], ["M9", 265.360, 234.080], ["M9", 265.360, 236.240], ["M9", 265.360, 238.400], ["M9", 265.360, 240.560], ["M9", 265.360, 242.720], ["M9", 265.360, 244.880], ["M9", 265.360, 247.040], ["M9", 360.516, 227.600], ["M9", 360.516, 229.760], ["M9", 360.516, 231.920], ["M9", 360.516, 234.080], ["M9", 360.516, 236.240], ["M9", 360.516, 238.400], ["M9", 360.516, 240.560], ["M9", 360.516, 242.720], ["M9", 360.516, 244.880], ["M9", 360.516, 247.040], ["M9", 351.760, 227.600], ["M9", 351.760, 229.760], ["M9", 351.760, 231.920], ["M9", 351.760, 234.080], ["M9", 351.760, 236.240], ["M9", 351.760, 238.400], ["M9", 351.760, 240.560], ["M9", 351.760, 242.720], ["M9", 351.760, 244.880], ["M9", 351.760, 247.040], ["M9", 438.160, 227.600], ["M9", 438.160, 229.760], ["M9", 438.160, 231.920], ["M9", 438.160, 234.080], ["M9", 438.160, 236.240], ["M9", 438.160, 238.400], ["M9", 438.160, 240.560], ["M9", 438.160, 242.720], ["M9", 438.160, 244.880], ["M9", 438.160, 247.040], ["M9", 49.360, 270.800], ["M9", 49.360, 272.960], ["M9", 49.360, 275.120], ["M9", 49.360, 277.280], ["M9", 49.360, 279.440], ["M9", 49.360, 281.600], ["M9", 49.360, 283.760], ["M9", 49.360, 285.920], ["M9", 49.360, 288.080], ["M9", 49.360, 290.240], ["M9", 135.760, 270.800], ["M9", 135.760, 272.960], ["M9", 135.760, 275.120], ["M9", 135.760, 277.280], ["M9", 135.760, 279.440], ["M9", 135.760, 281.600], ["M9", 135.760, 283.760], ["M9", 135.760, 285.920], ["M9", 135.760, 288.080], ["M9", 135.760, 290.240], ["M9", 222.160, 270.800], ["M9", 222.160, 272.960], ["M9", 222.160, 275.120], ["M9", 222.160, 277.280], ["M9", 222.160, 279.440], ["M9", 222.160, 281.600], ["M9", 222.160, 283.760], ["M9", 222.160, 285.920], ["M9", 222.160, 288.080], ["M9", 222.160, 290.240], ["M9", 308.560, 270.800], ["M9", 308.560, 272.960], ["M9", 308.560, 275.120], ["M9", 308.560, 277.280], ["M9", 308.560, 279.440], ["M9", 308.560, 281.600], ["M9", 308.560, 283.760], ["M9", 308.560, 285.920], ["M9", 308.560, 288.080], ["M9", 308.560, 290.240], ["M9", 394.960, 270.800], ["M9", 394.960, 272.960], ["M9", 394.960, 275.120], ["M9", 394.960, 277.280], ["M9", 394.960, 279.440], ["M9", 394.960, 281.600], ["M9", 394.960, 283.760], ["M9", 394.960, 285.920], ["M9", 394.960, 288.080], ["M9", 394.960, 290.240], ["M9", 6.160, 314.000], ["M9", 6.160, 316.160], ["M9", 6.160, 318.320], ["M9", 6.160, 320.480], ["M9", 6.160, 322.640], ["M9", 6.160, 324.800], ["M9", 6.160, 326.960], ["M9", 6.160, 329.120], ["M9", 6.160, 331.280], ["M9", 6.160, 333.440], ["M9", 92.560, 314.000], ["M9", 92.560, 316.160], ["M9", 92.560, 318.320], ["M9", 92.560, 320.480], ["M9", 92.560, 322.640], ["M9", 92.560, 324.800], ["M9", 92.560, 326.960], ["M9", 92.560, 329.120], ["M9", 92.560, 331.280], ["M9", 92.560, 333.440], ["M9", 178.960, 314.000], ["M9", 178.960, 316.160], ["M9", 178.960, 318.320], ["M9", 178.960, 320.480], ["M9", 178.960, 322.640], ["M9", 178.960, 324.800], ["M9", 178.960, 326.960], ["M9", 178.960, 329.120], ["M9", 178.960, 331.280], ["M9", 178.960, 333.440], ["M9", 265.360, 314.000], ["M9", 265.360, 316.160], ["M9", 265.360, 318.320], ["M9", 265.360, 320.480], ["M9", 265.360, 322.640], ["M9", 265.360, 324.800], ["M9", 265.360, 326.960], ["M9", 265.360, 329.120], ["M9", 265.360, 331.280], ["M9", 265.360, 333.440], ["M9", 351.760, 314.000], ["M9", 351.760, 316.160], ["M9", 351.760, 318.320], ["M9", 351.760, 320.480], ["M9", 351.760, 322.640], ["M9", 351.760, 324.800], ["M9", 351.760, 326.960], ["M9", 351.760, 329.120], ["M9", 351.760, 331.280], ["M9", 351.760, 333.440], ["M9", 438.160, 314.000], ["M9", 438.160, 316.160], ["M9", 438.160, 318.320], ["M9", 438.160, 320.480], ["M9", 438.160, 322.640], ["M9", 438.160, 324.800], ["M9", 438.160, 326.960], ["M9", 438.160, 329.120], ["M9", 438.160, 331.280], ["M9", 438.160, 333.440]]
