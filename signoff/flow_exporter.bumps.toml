# Supply feed points of flow_exporter's bumps, written by scripts/bump_sources.py
# from the routed DEF: 50 VDD and 49 VSS bumps on a 43.2 um grid

[power]
sources.VDD = [["M9", 31.760, 3.230], ["M9", 31.760, 5.390], ["M9", 31.760, 7.550], ["M9", 31.760, 9.710], ["M9", 31.760, 11.870], ["M9", 31.760, 14.030], ["M9", 31.760, 16.190], ["M9", 31.760, 18.350], ["M9", 31.760, 20.510], ["M9", 20.960, 3.230], ["M9", 20.960, 5.390], ["M9", 20.960, 7.550], ["M9", 20.960, 9.710], ["M9", 20.960, 11.870], ["M9", 20.960, 14.030], ["M9", 20.960, 16.190], ["M9", 20.960, 18.350], ["M9", 20.960, 20.510], ["M9", 118.160, 3.230], ["M9", 118.160, 5.390], ["M9", 118.160, 7.550], ["M9", 118.160, 9.710], ["M9", 118.160, 11.870], ["M9", 118.160, 14.030], ["M9", 118.160, 16.190], ["M9", 118.160, 18.350], ["M9", 118.160, 20.510], ["M9", 107.360, 3.230], ["M9", 107.360, 5.390], ["M9", 107.360, 7.550], ["M9", 107.360, 9.710], ["M9", 107.360, 11.870], ["M9", 107.360, 14.030], ["M9", 107.360, 16.190], ["M9", 107.360, 18.350], ["M9", 107.360, 20.510], ["M9", 204.560, 3.230], ["M9", 204.560, 5.390], ["M9", 204.560, 7.550], ["M9", 204.560, 9.710], ["M9", 204.560, 11.870], ["M9", 204.560, 14.030], ["M9", 204.560, 16.190], ["M9", 204.560, 18.350], ["M9", 204.560, 20.510], ["M9", 193.760, 3.230], ["M9", 193.760, 5.390], ["M9", 193.760, 7.550], ["M9", 193.760, 9.710], ["M9", 193.760, 11.870], ["M9", 193.760, 14.030], ["M9", 193.760, 16.190], ["M9", 193.760, 18.350], ["M9", 193.760, 20.510], ["M9", 290.960, 3.230], ["M9", 290.960, 5.390], ["M9", 290.960, 7.550], ["M9", 290.960, 9.710], ["M9", 290.960, 11.870], ["M9", 290.960, 14.030], ["M9", 290.960, 16.190], ["M9", 290.960, 18.350], ["M9", 290.960, 20.510], ["M9", 280.160, 3.230], ["M9", 280.160, 5.390], ["M9", 280.160, 7.550], ["M9", 280.160, 9.710], ["M9", 280.160, 11.870], ["M9", 280.160, 14.030], ["M9", 280.160, 16.190], ["M9", 280.160, 18.350], ["M9", 280.160, 20.510], ["M9", 377.360, 3.230], ["M9", 377.360, 5.390], ["M9", 377.360, 7.550], ["M9", 377.360, 9.710], ["M9", 377.360, 11.870], ["M9", 377.360, 14.030], ["M9", 377.360, 16.190], ["M9", 377.360, 18.350], ["M9", 377.360, 20.510], ["M9", 366.560, 3.230], ["M9", 366.560, 5.390], ["M9", 366.560, 7.550], ["M9", 366.560, 9.710], ["M9", 366.560, 11.870], ["M9", 366.560, 14.030], ["M9", 366.560, 16.190], ["M9", 366.560, 18.350], ["M9", 366.560, 20.510], ["M9", 463.760, 3.230], ["M9", 463.760, 5.390], ["M9", 463.760, 7.550], ["M9", 463.760, 9.710], ["M9", 463.760, 11.870], ["M9", 463.760, 14.030], ["M9", 463.760, 16.190], ["M9", 463.760, 18.350], ["M9", 463.760, 20.510], ["M9", 452.960, 3.230], ["M9", 452.960, 5.390], ["M9", 452.960, 7.550], ["M9", 452.960, 9.710], ["M9", 452.960, 11.870], ["M9", 452.960, 14.030], ["M9", 452.960, 16.190], ["M9", 452.960, 18.350], ["M9", 452.960, 20.510], ["M9", 74.960, 44.270], ["M9", 74.960, 46.430], ["M9", 74.960, 48.590], ["M9", 74.960, 50.750], ["M9", 74.960, 52.910], ["M9", 74.960, 55.070], ["M9", 74.960, 57.230], ["M9", 74.960, 59.390], ["M9", 74.960, 61.550], ["M9", 74.960, 63.710], ["M9", 64.160, 44.270], ["M9", 64.160, 46.430], ["M9", 64.160, 48.590], ["M9", 64.160, 50.750], ["M9", 64.160, 52.910], ["M9", 64.160, 55.070], ["M9", 64.160, 57.230], ["M9", 64.160, 59.390], ["M9", 64.160, 61.550], ["M9", 64.160, 63.710], ["M9", 161.360, 44.270], ["M9", 161.360, 46.430], ["M9", 161.360, 48.590], ["M9", 161.360, 50.750], ["M9", 161.360, 52.910], ["M9", 161.360, 55.070], ["M9", 161.360, 57.230], ["M9", 161.360, 59.390], ["M9", 161.360, 61.550], ["M9", 161.360, 63.710], ["M9", 150.560, 44.270], ["M9", 150.560, 46.430], ["M9", 150.560, 48.590], ["M9", 150.560, 50.750], ["M9", 150.560, 52.910], ["M9", 150.560, 55.070], ["M9", 150.560, 57.230], ["M9", 150.560, 59.390], ["M9", 150.560, 61.550], ["M9", 150.560, 63.710], ["M9", 247.760, 44.270], ["M9", 247.760, 46.430], ["M9", 247.760, 48.590], ["M9", 247.760, 50.750], ["M9", 247.760, 52.910], ["M9", 247.760, 55.070], ["M9", 247.760, 57.230], ["M9", 247.760, 59.390], ["M9", 247.760, 61.550], ["M9", 247.760, 63.710], ["M9", 236.960, 44.270], ["M9", 236.960, 46.430], ["M9", 236.960, 48.590], ["M9", 236.960, 50.750], ["M9", 236.960, 52.910], ["M9", 236.960, 55.070], ["M9", 236.960, 57.230], ["M9", 236.960, 59.390], ["M9", 236.960, 61.550], ["M9", 236.960, 63.710], ["M9", 334.160, 44.270], ["M9", 334.160, 46.430], ["M9", 334.160, 48.590], ["M9", 334.160, 50.750], ["M9", 334.160, 52.910], ["M9", 334.160, 55.070], ["M9", 334.160, 57.230], ["M9", 334.160, 59.390], ["M9", 334.160, 61.550], ["M9", 334.160, 63.710], ["M9", 323.360, 44.270], ["M9", 323.360, 46.430], ["M9", 323.360, 48.590], ["M9", 323.360, 50.750], ["M9", 323.360, 52.910], ["M9", 323.360, 55.070], ["M9", 323.360, 57.230], ["M9", 323.360, 59.390], ["M9", 323.360, 61.550], ["M9", 323.360, 63.710], ["M9", 420.560, 44.270], ["M9", 420.560, 46.430], ["M9", 420.560, 48.590], ["M9", 420.560, 50.750], ["M9", 420.560, 52.910], ["M9", 420.560, 55.070], ["M9", 420.560, 57.230], ["M9", 420.560, 59.390], ["M9", 420.560, 61.550], ["M9", 420.560, 63.710], ["M9", 409.760, 44.270], ["M9", 409.760, 46.430], ["M9", 409.760, 48.590], ["M9", 409.760, 50.750], ["M9", 409.760, 52.910], ["M9", 409.760, 55.070], ["M9", 409.760, 57.230], ["M9", 409.760, 59.390], ["M9", 409.760, 61.550], ["M9", 409.760, 63.710], ["M9", 31.760, 87.470], ["M9", 31.760, 89.630], ["M9", 31.760, 91.790], ["M9", 31.760, 93.950], ["M9", 31.760, 96.110], ["M9", 31.760, 98.270], ["M9", 31.760, 100.430], ["M9", 31.760, 102.590], ["M9", 31.760, 104.750], ["M9", 31.760, 106.910], ["M9", 20.960, 87.470], ["M9", 20.960, 89.630], ["M9", 20.960, 91.790], ["M9", 20.960, 93.950], ["M9", 20.960, 96.110], ["M9", 20.960, 98.270], ["M9", 20.960, 100.430], ["M9", 20.960, 102.590], ["M9", 20.960, 104.750], ["M9", 20.960, 106.910], ["M9", 118.160, 87.470], ["M9", 118.160, 89.630], ["M9", 118.160, 91.790], ["M9", 118.160, 93.950], ["M9", 118.160, 96.110], ["M9", 118.160, 98.270], ["M9", 118.160, 100.430], ["M9", 118.160, 102.590], ["M9", 118.160, 104.750], ["M9", 118.160, 106.910], ["M9", 107.360, 87.470], ["M9", 107.360, 89.630], ["M9", 107.360, 91.790], ["M9", 107.360, 93.950], ["M9", 107.360, 96.110], ["M9", 107.360, 98.270], ["M9", 107.360, 100.430], ["M9", 107.360, 102.590], ["M9", 107.360, 104.750], ["M9", 107.360, 106.910], ["M9", 204.560, 87.470], ["M9", 204.560, 89.630], ["M9", 204.560, 91.790], ["M9", 204.560, 93.950], ["M9", 204.560, 96.110], ["M9", 204.560, 98.270], ["M9", 204.560, 100.430], ["M9", 204.560, 102.590], ["M9", 204.560, 104.750], ["M9", 204.560, 106.910], ["M9", 193.760, 87.470], ["M9", 193.760, 89.630], ["M9", 193.760, 91.790], ["M9", 193.760, 93.950], ["M9", 193.760, 96.110], ["M9", 193.760, 98.270], ["M9", 193.760, 100.430], ["M9", 193.760, 102.590], ["M9", 193.760, 104.750], ["M9", 193.760, 106.910], ["M9", 290.960, 87.470], ["M9", 290.960, 89.630], ["M9", 290.960, 91.790], ["M9", 290.960, 93.950], ["M9", 290.960, 96.110], ["M9", 290.960, 98.270], ["M9", 290.960, 100.430], ["M9", 290.960, 102.590], ["M9", 290.960, 104.750], ["M9", 290.960, 106.910], ["M9", 280.160, 87.470], ["M9", 280.160, 89.630], ["M9", 280.160, 91.790], ["M9", 280.160, 93.950], ["M9", 280.160, 96.110], ["M9", 280.160, 98.270], ["M9", 280.160, 100.430], ["M9", 280.160, 102.590], ["M9", 280.160, 104.750], ["M9", 280.160, 106.910], ["M9", 377.360, 87.470], ["M9", 377.360, 89.630], ["M9", 377.360, 91.790], ["M9", 377.360, 93.950], ["M9", 377.360, 96.110], ["M9", 377.360, 98.270], ["M9", 377.360, 100.430], ["M9", 377.360, 102.590], ["M9", 377.360, 104.750], ["M9", 377.360, 106.910], ["M9", 366.560, 87.470], ["M9", 366.560, 89.630], ["M9", 366.560, 91.790], ["M9", 366.560, 93.950], ["M9", 366.560, 96.110], ["M9", 366.560, 98.270], ["M9", 366.560, 100.430], ["M9", 366.560, 102.590], ["M9", 366.560, 104.750], ["M9", 366.560, 106.910], ["M9", 463.760, 87.470], ["M9", 463.760, 89.630], ["M9", 463.760, 91.790], ["M9", 463.760, 93.950], ["M9", 463.760, 96.110], ["M9", 463.760, 98.270], ["M9", 463.760, 100.430], ["M9", 463.760, 102.590], ["M9", 463.760, 104.750], ["M9", 463.760, 106.910], ["M9", 452.960, 87.470], ["M9", 452.960, 89.630], ["M9", 452.960, 91.790], ["M9", 452.960, 93.950], ["M9", 452.960, 96.110], ["M9", 452.960, 98.270], ["M9", 452.960, 100.430], ["M9", 452.960, 102.590], ["M9", 452.960, 104.750], ["M9", 452.960, 106.910], ["M9", 74.960, 130.670], ["M9", 74.960, 132.830], ["M9", 74.960, 134.990], ["M9", 74.960, 137.150], ["M9", 74.960, 139.310], ["M9", 74.960, 141.470], ["M9", 74.960, 143.630], ["M9", 74.960, 145.790], ["M9", 74.960, 147.950], ["M9", 74.960, 150.110], ["M9", 64.160, 130.670], ["M9", 64.160, 132.830], ["M9", 64.160, 134.990], ["M9", 64.160, 137.150], ["M9", 64.160, 139.310], ["M9", 64.160, 141.470], ["M9", 64.160, 143.630], ["M9", 64.160, 145.790], ["M9", 64.160, 147.950], ["M9", 64.160, 150.110], ["M9", 161.360, 130.670], ["M9", 161.360, 132.830], ["M9", 161.360, 134.990], ["M9", 161.360, 137.150], ["M9", 161.360, 139.310], ["M9", 161.360, 141.470], ["M9", 161.360, 143.630], ["M9", 161.360, 145.790], ["M9", 161.360, 147.950], ["M9", 161.360, 150.110], ["M9", 150.560, 130.670], ["M9", 150.560, 132.830], ["M9", 150.560, 134.990], ["M9", 150.560, 137.150], ["M9", 150.560, 139.310], ["M9", 150.560, 141.470], ["M9", 150.560, 143.630], ["M9", 150.560, 145.790], ["M9", 150.560, 147.950], ["M9", 150.560, 150.110], ["M9", 247.760, 130.670], ["M9", 247.760, 132.830], ["M9", 247.760, 134.990], ["M9", 247.760, 137.150], ["M9", 247.760, 139.310], ["M9", 247.760, 141.470], ["M9", 247.760, 143.630], ["M9", 247.760, 145.790], ["M9", 247.760, 147.950], ["M9", 247.760, 150.110], ["M9", 236.960, 130.670], ["M9", 236.960, 132.830], ["M9", 236.960, 134.990], ["M9", 236.960, 137.150], ["M9", 236.960, 139.310], ["M9", 236.960, 141.470], ["M9", 236.960, 143.630], ["M9", 236.960, 145.790], ["M9", 236.960, 147.950], ["M9", 236.960, 150.110], ["M9", 334.160, 130.670], ["M9", 334.160, 132.830], ["M9", 334.160, 134.990], ["M9", 334.160, 137.150], ["M9", 334.160, 139.310], ["M9", 334.160, 141.470], ["M9", 334.160, 143.630], ["M9", 334.160, 145.790], ["M9", 334.160, 147.950], ["M9", 334.160, 150.110], ["M9", 323.360, 130.670], ["M9", 323.360, 132.830], ["M9", 323.360, 134.990], ["M9", 323.360, 137.150], ["M9", 323.360, 139.310], ["M9", 323.360, 141.470], ["M9", 323.360, 143.630], ["M9", 323.360, 145.790], ["M9", 323.360, 147.950], ["M9", 323.360, 150.110], ["M9", 420.560, 130.670], ["M9", 420.560, 132.830], ["M9", 420.560, 134.990], ["M9", 420.560, 137.150], ["M9", 420.560, 139.310], ["M9", 420.560, 141.470], ["M9", 420.560, 143.630], ["M9", 420.560, 145.790], ["M9", 420.560, 147.950], ["M9", 420.560, 150.110], ["M9", 409.760, 130.670], ["M9", 409.760, 132.830], ["M9", 409.760, 134.990], ["M9", 409.760, 137.150], ["M9", 409.760, 139.310], ["M9", 409.760, 141.470], ["M9", 409.760, 143.630], ["M9", 409.760, 145.790], ["M9", 409.760, 147.950], ["M9", 409.760, 150.110], ["M9", 31.760, 173.870], ["M9", 31.760, 176.030], ["M9", 31.760, 178.190], ["M9", 31.760, 180.350], ["M9", 31.760, 182.510], ["M9", 31.760, 184.670], ["M9", 31.760, 186.830], ["M9", 31.760, 188.990], ["M9", 31.760, 191.150], ["M9", 31.760, 193.310], ["M9", 20.960, 173.870], ["M9", 20.960, 176.030], ["M9", 20.960, 178.190], ["M9", 20.960, 180.350], ["M9", 20.960, 182.510], ["M9", 20.960, 184.670], ["M9", 20.960, 186.830], ["M9", 20.960, 188.990], ["M9", 20.960, 191.150], ["M9", 20.960, 193.310], ["M9", 118.160, 173.870], ["M9", 118.160, 176.030], ["M9", 118.160, 178.190], ["M9", 118.160, 180.350], ["M9", 118.160, 182.510], ["M9", 118.160, 184.670], ["M9", 118.160, 186.830], ["M9", 118.160, 188.990], ["M9", 118.160, 191.150], ["M9", 118.160, 193.310], ["M9", 107.360, 173.870], ["M9", 107.360, 176.030], ["M9", 107.360, 178.190], ["M9", 107.360, 180.350], ["M9", 107.360, 182.510], ["M9", 107.360, 184.670], ["M9", 107.360, 186.830], ["M9", 107.360, 188.990], ["M9", 107.360, 191.150], ["M9", 107.360, 193.310], ["M9", 204.560, 173.870], ["M9", 204.560, 176.030], ["M9", 204.560, 178.190], ["M9", 204.560, 180.350], ["M9", 204.560, 182.510], ["M9", 204.560, 184.670], ["M9", 204.560, 186.830], ["M9", 204.560, 188.990], ["M9", 204.560, 191.150], ["M9", 204.560, 193.310], ["M9", 193.760, 173.870], ["M9", 193.760, 176.030], ["M9", 193.760, 178.190], ["M9", 193.760, 180.350], ["M9", 193.760, 182.510], ["M9", 193.760, 184.670], ["M9", 193.760, 186.830], ["M9", 193.760, 188.990], ["M9", 193.760, 191.150], ["M9", 193.760, 193.310], ["M9", 290.960, 173.870], ["M9", 290.960, 176.030], ["M9", 290.960, 178.190], ["M9", 290.960, 180.350], ["M9", 290.960, 182.510], ["M9", 290.960, 184.670], ["M9", 290.960, 186.830], ["M9", 290.960, 188.990], ["M9", 290.960, 191.150], ["M9", 290.960, 193.310], ["M9", 280.160, 173.870], ["M9", 280.160, 176.030], ["M9", 280.160, 178.190], ["M9", 280.160, 180.350], ["M9", 280.160, 182.510], ["M9", 280.160, 184.670], ["M9", 280.160, 186.830], ["M9", 280.160, 188.990], ["M9", 280.160, 191.150], ["M9", 280.160, 193.310], ["M9", 377.360, 173.870], ["M9", 377.360, 176.030], ["M9", 377.360, 178.190], ["M9", 377.360, 180.350], ["M9", 377.360, 182.510], ["M9", 377.360, 184.670], ["M9", 377.360, 186.830], ["M9", 377.360, 188.990], ["M9", 377.360, 191.150], ["M9", 377.360, 193.310], ["M9", 366.560, 173.870], ["M9", 366.560, 176.030], ["M9", 366.560, 178.190], ["M9", 366.560, 180.350], ["M9", 366.560, 182.510], ["M9", 366.560, 184.670], ["M9", 366.560, 186.830], ["M9", 366.560, 188.990], ["M9", 366.560, 191.150], ["M9", 366.560, 193.310], ["M9", 463.760, 173.870], ["M9", 463.760, 176.030], ["M9", 463.760, 178.190], ["M9", 463.760, 180.350], ["M9", 463.760, 182.510], ["M9", 463.760, 184.670], ["M9", 463.760, 186.830], ["M9", 463.760, 188.990], ["M9", 463.760, 191.150], ["M9", 463.760, 193.310], ["M9", 452.960, 173.870], ["M9", 452.960, 176.030], ["M9", 452.960, 178.190], ["M9", 452.960, 180.350], ["M9", 452.960, 182.510], ["M9", 452.960, 184.670], ["M9", 452.960, 186.830], ["M9", 452.960, 188.990], ["M9", 452.960, 191.150], ["M9", 452.960, 193.310], ["M9", 74.960, 217.070], ["M9", 74.960, 219.230], ["M9", 74.960, 221.390], ["M9", 74.960, 223.550], ["M9", 74.960, 225.710], ["M9", 74.960, 227.870], ["M9", 74.960, 230.030], ["M9", 74.960, 232.190], ["M9", 74.960, 234.350], ["M9", 74.960, 236.510], ["M9", 64.160, 217.070], ["M9", 64.160, 219.230], ["M9", 64.160, 221.390], ["M9", 64.160, 223.550], ["M9", 64.160, 225.710], ["M9", 64.160, 227.870], ["M9", 64.160, 230.030], ["M9", 64.160, 232.190], ["M9", 64.160, 234.350], ["M9", 64.160, 236.510], ["M9", 161.360, 217.070], ["M9", 161.360, 219.230], ["M9", 161.360, 221.390], ["M9", 161.360, 223.550], ["M9", 161.360, 225.710], ["M9", 161.360, 227.870], ["M9", 161.360, 230.030], ["M9", 161.360, 232.190], ["M9", 161.360, 234.350], ["M9", 161.360, 236.510], ["M9", 150.560, 217.070], ["M9", 150.560, 219.230], ["M9", 150.560, 221.390], ["M9", 150.560, 223.550], ["M9", 150.560, 225.710], ["M9", 150.560, 227.870], ["M9", 150.560, 230.030], ["M9", 150.560, 232.190], ["M9", 150.560, 234.350], ["M9", 150.560, 236.510], ["M9", 247.760, 217.070], ["M9", 247.760, 219.230], ["M9", 247.760, 221.390], ["M9", 247.760, 223.550], ["M9", 247.760, 225.710], ["M9", 247.760, 227.870], ["M9", 247.760, 230.030], ["M9", 247.760, 232.190], ["M9", 247.760, 234.350], ["M9", 247.760, 236.510], ["M9", 236.960, 217.070], ["M9", 236.960, 219.230], ["M9", 236.960, 221.390], ["M9", 236.960, 223.550], ["M9", 236.960, 225.710], ["M9", 236.960, 227.870], ["M9", 236.960, 230.030], ["M9", 236.960, 232.190], ["M9", 236.960, 234.350], ["M9", 236.960, 236.510], ["M9", 334.160, 217.070], ["M9", 334.160, 219.230], ["M9", 334.160, 221.390], ["M9", 334.160, 223.550], ["M9", 334.160, 225.710], ["M9", 334.160, 227.870], ["M9", 334.160, 230.030], ["M9", 334.160, 232.190], ["M9", 334.160, 234.350], ["M9", 334.160, 236.510], ["M9", 323.360, 217.070], ["M9", 323.360, 219.230], ["M9", 323.360, 221.390], ["M9", 323.360, 223.550], ["M9", 323.360, 225.710], ["M9", 323.360, 227.870], ["M9", 323.360, 230.030], ["M9", 323.360, 232.190], ["M9", 323.360, 234.350], ["M9", 323.360, 236.510], ["M9", 420.560, 217.070], ["M9", 420.560, 219.230], ["M9", 420.560, 221.390], ["M9", 420.560, 223.550], ["M9", 420.560, 225.710], ["M9", 420.560, 227.870], ["M9", 420.560, 230.030], ["M9", 420.560, 232.190], ["M9", 420.560, 234.350], ["M9", 420.560, 236.510], ["M9", 409.760, 217.070], ["M9", 409.760, 219.230], ["M9", 409.760, 221.390], ["M9", 409.760, 223.550], ["M9", 409.760, 225.710], ["M9", 409.760, 227.870], ["M9", 409.760, 230.030], ["M9", 409.760, 232.190], ["M9", 409.760, 234.350], ["M9", 409.760, 236.510], ["M9", 31.760, 260.270], ["M9", 31.760, 262.430], ["M9", 31.760, 264.590], ["M9", 31.760, 266.750], ["M9", 31.760, 268.910], ["M9", 31.760, 271.070], ["M9", 31.760, 273.230], ["M9", 31.760, 275.390], ["M9", 31.760, 277.550], ["M9", 31.760, 279.710], ["M9", 20.960, 260.270], ["M9", 20.960, 262.430], ["M9", 20.960, 264.590], ["M9", 20.960, 266.750], ["M9", 20.960, 268.910], ["M9", 20.960, 271.070], ["M9", 20.960, 273.230], ["M9", 20.960, 275.390], ["M9", 20.960, 277.550], ["M9", 20.960, 279.710], ["M9", 118.160, 260.270], ["M9", 118.160, 262.430], ["M9", 118.160, 264.590], ["M9", 118.160, 266.750], ["M9", 118.160, 268.910], ["M9", 118.160, 271.070], ["M9", 118.160, 273.230], ["M9", 118.160, 275.390], ["M9", 118.160, 277.550], ["M9", 118.160, 279.710], ["M9", 107.360, 260.270], ["M9", 107.360, 262.430], ["M9", 107.360, 264.590], ["M9", 107.360, 266.750], ["M9", 107.360, 268.910], ["M9", 107.360, 271.070], ["M9", 107.360, 273.230], ["M9", 107.360, 275.390], ["M9", 107.360, 277.550], ["M9", 107.360, 279.710], ["M9", 204.560, 260.270], ["M9", 204.560, 262.430], ["M9", 204.560, 264.590], ["M9", 204.560, 266.750], ["M9", 204.560, 268.910], ["M9", 204.560, 271.070], ["M9", 204.560, 273.230], ["M9", 204.560, 275.390], ["M9", 204.560, 277.550], ["M9", 204.560, 279.710], ["M9", 193.760, 260.270], ["M9", 193.760, 262.430], ["M9", 193.760, 264.590], ["M9", 193.760, 266.750], ["M9", 193.760, 268.910], ["M9", 193.760, 271.070], ["M9", 193.760, 273.230], ["M9", 193.760, 275.390], ["M9", 193.760, 277.550], ["M9", 193.760, 279.710], ["M9", 290.960, 260.270], ["M9", 290.960, 262.430], ["M9", 290.960, 264.590], ["M9", 290.960, 266.750], ["M9", 290.960, 268.910], ["M9", 290.960, 271.070], ["M9", 290.960, 273.230], ["M9", 290.960, 275.390], ["M9", 290.960, 277.550], ["M9", 290.960, 279.710], ["M9", 280.160, 260.270], ["M9", 280.160, 262.430], ["M9", 280.160, 264.590], ["M9", 280.160, 266.750], ["M9", 280.160, 268.910], ["M9", 280.160, 271.070], ["M9", 280.160, 273.230], ["M9", 280.160, 275.390], ["M9", 280.160, 277.550], ["M9", 280.160, 279.710], ["M9", 377.360, 260.270], ["M9", 377.360, 262.430], ["M9", 377.360, 264.590], ["M9", 377.360, 266.750], ["M9", 377.360, 268.910], ["M9", 377.360, 271.070], ["M9", 377.360, 273.230], ["M9", 377.360, 275.390], ["M9", 377.360, 277.550], ["M9", 377.360, 279.710], ["M9", 366.560, 260.270], ["M9", 366.560, 262.430], ["M9", 366.560, 264.590], ["M9", 366.560, 266.750], ["M9", 366.560, 268.910], ["M9", 366.560, 271.070], ["M9", 366.560, 273.230], ["M9", 366.560, 275.390], ["M9", 366.560, 277.550], ["M9", 366.560, 279.710], ["M9", 463.760, 260.270], ["M9", 463.760, 262.430], ["M9", 463.760, 264.590], ["M9", 463.760, 266.750], ["M9", 463.760, 268.910], ["M9", 463.760, 271.070], ["M9", 463.760, 273.230], ["M9", 463.760, 275.390], ["M9", 463.760, 277.550], ["M9", 463.760, 279.710], ["M9", 452.960, 260.270], ["M9", 452.960, 262.430], ["M9", 452.960, 264.590], ["M9", 452.960, 266.750], ["M9", 452.960, 268.910], ["M9", 452.960, 271.070], ["M9", 452.960, 273.230], ["M9", 452.960, 275.390], ["M9", 452.960, 277.550], ["M9", 452.960, 279.710], ["M9", 74.960, 303.470], ["M9", 74.960, 305.630], ["M9", 74.960, 307.790], ["M9", 74.960, 309.950], ["M9", 74.960, 312.110], ["M9", 74.960, 314.270], ["M9", 74.960, 316.430], ["M9", 74.960, 318.590], ["M9", 74.960, 320.750], ["M9", 74.960, 322.910], ["M9", 64.160, 303.470], ["M9", 64.160, 305.630], ["M9", 64.160, 307.790], ["M9", 64.160, 309.950], ["M9", 64.160, 312.110], ["M9", 64.160, 314.270], ["M9", 64.160, 316.430], ["M9", 64.160, 318.590], ["M9", 64.160, 320.750], ["M9", 64.160, 322.910], ["M9", 161.360, 303.470], ["M9", 161.360, 305.630], ["M9", 161.360, 307.790], ["M9", 161.360, 309.950], ["M9", 161.360, 312.110], ["M9", 161.360, 314.270], ["M9", 161.360, 316.430], ["M9", 161.360, 318.590], ["M9", 161.360, 320.750], ["M9", 161.360, 322.910], ["M9", 150.560, 303.470], ["M9", 150.560, 305.630], ["M9", 150.560, 307.790], ["M9", 150.560, 309.950], ["M9", 150.560, 312.110], ["M9", 150.560, 314.270], ["M9", 150.560, 316.430], ["M9", 150.560, 318.590], ["M9", 150.560, 320.750], ["M9", 150.560, 322.910], ["M9", 247.760, 303.470], ["M9", 247.760, 305.630], ["M9", 247.760, 307.790], ["M9", 247.760, 309.950], ["M9", 247.760, 312.110], ["M9", 247.760, 314.270], ["M9", 247.760, 316.430], ["M9", 247.760, 318.590], ["M9", 247.760, 320.750], ["M9", 247.760, 322.910], ["M9", 236.960, 303.470], ["M9", 236.960, 305.630], ["M9", 236.960, 307.790], ["M9", 236.960, 309.950], ["M9", 236.960, 312.110], ["M9", 236.960, 314.270], ["M9", 236.960, 316.430], ["M9", 236.960, 318.590], ["M9", 236.960, 320.750], ["M9", 236.960, 322.910], ["M9", 334.160, 303.470], ["M9", 334.160, 305.630], ["M9", 334.160, 307.790], ["M9", 334.160, 309.950], ["M9", 334.160, 312.110], ["M9", 334.160, 314.270], ["M9", 334.160, 316.430], ["M9", 334.160, 318.590], ["M9", 334.160, 320.750], ["M9", 334.160, 322.910], ["M9", 323.360, 303.470], ["M9", 323.360, 305.630], ["M9", 323.360, 307.790], ["M9", 323.360, 309.950], ["M9", 323.360, 312.110], ["M9", 323.360, 314.270], ["M9", 323.360, 316.430], ["M9", 323.360, 318.590], ["M9", 323.360, 320.750], ["M9", 323.360, 322.910], ["M9", 420.560, 303.470], ["M9", 420.560, 305.630], ["M9", 420.560, 307.790], ["M9", 420.560, 309.950], ["M9", 420.560, 312.110], ["M9", 420.560, 314.270], ["M9", 420.560, 316.430], ["M9", 420.560, 318.590], ["M9", 420.560, 320.750], ["M9", 420.560, 322.910], ["M9", 409.760, 303.470], ["M9", 409.760, 305.630], ["M9", 409.760, 307.790], ["M9", 409.760, 309.950], ["M9", 409.760, 312.110], ["M9", 409.760, 314.270], ["M9", 409.760, 316.430], ["M9", 409.760, 318.590], ["M9", 409.760, 320.750], ["M9", 409.760, 322.910], ["M9", 31.760, 346.670], ["M9", 31.760, 348.830], ["M9", 31.760, 350.990], ["M9", 31.760, 353.150], ["M9", 31.760, 355.310], ["M9", 31.760, 357.470], ["M9", 31.760, 359.630], ["M9", 31.760, 361.790], ["M9", 31.760, 363.950], ["M9", 31.760, 366.110], ["M9", 20.960, 346.670], ["M9", 20.960, 348.830], ["M9", 20.960, 350.990], ["M9", 20.960, 353.150], ["M9", 20.960, 355.310], ["M9", 20.960, 357.470], ["M9", 20.960, 359.630], ["M9", 20.960, 361.790], ["M9", 20.960, 363.950], ["M9", 20.960, 366.110], ["M9", 118.160, 346.670], ["M9", 118.160, 348.830], ["M9", 118.160, 350.990], ["M9", 118.160, 353.150], ["M9", 118.160, 355.310], ["M9", 118.160, 357.470], ["M9", 118.160, 359.630], ["M9", 118.160, 361.790], ["M9", 118.160, 363.950], ["M9", 118.160, 366.110], ["M9", 107.360, 346.670], ["M9", 107.360, 348.830], ["M9", 107.360, 350.990], ["M9", 107.360, 353.150], ["M9", 107.360, 355.310], ["M9", 107.360, 357.470], ["M9", 107.360, 359.630], ["M9", 107.360, 361.790], ["M9", 107.360, 363.950], ["M9", 107.360, 366.110], ["M9", 204.560, 346.670], ["M9", 204.560, 348.830], ["M9", 204.560, 350.990], ["M9", 204.560, 353.150], ["M9", 204.560, 355.310], ["M9", 204.560, 357.470], ["M9", 204.560, 359.630], ["M9", 204.560, 361.790], ["M9", 204.560, 363.950], ["M9", 204.560, 366.110], ["M9", 193.760, 346.670], ["M9", 193.760, 348.830], ["M9", 193.760, 350.990], ["M9", 193.760, 353.150], ["M9", 193.760, 355.310], ["M9", 193.760, 357.470], ["M9", 193.760, 359.630], ["M9", 193.760, 361.790], ["M9", 193.760, 363.950], ["M9", 193.760, 366.110], ["M9", 290.960, 346.670], ["M9", 290.960, 348.830], ["M9", 290.960, 350.990], ["M9", 290.960, 353.150], ["M9", 290.960, 355.310], ["M9", 290.960, 357.470], ["M9", 290.960, 359.630], ["M9", 290.960, 361.790], ["M9", 290.960, 363.950], ["M9", 290.960, 366.110], ["M9", 280.160, 346.670], ["M9", 280.160, 348.830], ["M9", 280.160, 350.990], ["M9", 280.160, 353.150], ["M9", 280.160, 355.310], ["M9", 280.160, 357.470], ["M9", 280.160, 359.630], ["M9", 280.160, 361.790], ["M9", 280.160, 363.950], ["M9", 280.160, 366.110], ["M9", 377.360, 346.670], ["M9", 377.360, 348.830], ["M9", 377.360, 350.990], ["M9", 377.360, 353.150], ["M9", 377.360, 355.310], ["M9", 377.360, 357.470], ["M9", 377.360, 359.630], ["M9", 377.360, 361.790], ["M9", 377.360, 363.950], ["M9", 377.360, 366.110], ["M9", 366.560, 346.670], ["M9", 366.560, 348.830], ["M9", 366.560, 350.990], ["M9", 366.560, 353.150], ["M9", 366.560, 355.310], ["M9", 366.560, 357.470], ["M9", 366.560, 359.630], ["M9", 366.560, 361.790], ["M9", 366.560, 363.950], ["M9", 366.560, 366.110], ["M9", 463.760, 346.670], ["M9", 463.760, 348.830], ["M9", 463.760, 350.990], ["M9", 463.760, 353.150], ["M9", 463.760, 355.310], ["M9", 463.760, 357.470], ["M9", 463.760, 359.630], ["M9", 463.760, 361.790], ["M9", 463.760, 363.950], ["M9", 463.760, 366.110], ["M9", 452.960, 346.670], ["M9", 452.960, 348.830], ["M9", 452.960, 350.990], ["M9", 452.960, 353.150], ["M9", 452.960, 355.310], ["M9", 452.960, 357.470], ["M9", 452.960, 359.630], ["M9", 452.960, 361.790], ["M9", 452.960, 363.950], ["M9", 452.960, 366.110]]
sources.VSS = [["M9", 70.960, 3.230], ["M9", 70.960, 5.390], ["M9", 70.960, 7.550], ["M9", 70.960, 9.710], ["M9", 70.960, 11.870], ["M9", 70.960, 14.030], ["M9", 70.960, 16.190], ["M9", 70.960, 18.350], ["M9", 70.960, 20.510], ["M9", 60.160, 3.230], ["M9", 60.160, 5.390], ["M9", 60.160, 7.550], ["M9", 60.160, 9.710], ["M9", 60.160, 11.870], ["M9", 60.160, 14.030], ["M9", 60.160, 16.190], ["M9", 60.160, 18.350], ["M9", 60.160, 20.510], ["M9", 157.360, 3.230], ["M9", 157.360, 5.390], ["M9", 157.360, 7.550], ["M9", 157.360, 9.710], ["M9", 157.360, 11.870], ["M9", 157.360, 14.030], ["M9", 157.360, 16.190], ["M9", 157.360, 18.350], ["M9", 157.360, 20.510], ["M9", 146.560, 3.230], ["M9", 146.560, 5.390], ["M9", 146.560, 7.550], ["M9", 146.560, 9.710], ["M9", 146.560, 11.870], ["M9", 146.560, 14.030], ["M9", 146.560, 16.190], ["M9", 146.560, 18.350], ["M9", 146.560, 20.510], ["M9", 243.760, 3.230], ["M9", 243.760, 5.390], ["M9", 243.760, 7.550], ["M9", 243.760, 9.710], ["M9", 243.760, 11.870], ["M9", 243.760, 14.030], ["M9", 243.760, 16.190], ["M9", 243.760, 18.350], ["M9", 243.760, 20.510], ["M9", 232.960, 3.230], ["M9", 232.960, 5.390], ["M9", 232.960, 7.550], ["M9", 232.960, 9.710], ["M9", 232.960, 11.870], ["M9", 232.960, 14.030], ["M9", 232.960, 16.190], ["M9", 232.960, 18.350], ["M9", 232.960, 20.510], ["M9", 330.160, 3.230], ["M9", 330.160, 5.390], ["M9", 330.160, 7.550], ["M9", 330.160, 9.710], ["M9", 330.160, 11.870], ["M9", 330.160, 14.030], ["M9", 330.160, 16.190], ["M9", 330.160, 18.350], ["M9", 330.160, 20.510], ["M9", 319.360, 3.230], ["M9", 319.360, 5.390], ["M9", 319.360, 7.550], ["M9", 319.360, 9.710], ["M9", 319.360, 11.870], ["M9", 319.360, 14.030], ["M9", 319.360, 16.190], ["M9", 319.360, 18.350], ["M9", 319.360, 20.510], ["M9", 416.560, 3.230], ["M9", 416.560, 5.390], ["M9", 416.560, 7.550], ["M9", 416.560, 9.710], ["M9", 416.560, 11.870], ["M9", 416.560, 14.030], ["M9", 416.560, 16.190], ["M9", 416.560, 18.350], ["M9", 416.560, 20.510], ["M9", 405.760, 3.230], ["M9", 405.760, 5.390], ["M9", 405.760, 7.550], ["M9", 405.760, 9.710], ["M9", 405.760, 11.870], ["M9", 405.760, 14.030], ["M9", 405.760, 16.190], ["M9", 405.760, 18.350], ["M9", 405.760, 20.510], ["M9", 27.760, 44.270], ["M9", 27.760, 46.430], ["M9", 27.760, 48.590], ["M9", 27.760, 50.750], ["M9", 27.760, 52.910], ["M9", 27.760, 55.070], ["M9", 27.760, 57.230], ["M9", 27.760, 59.390], ["M9", 27.760, 61.550], ["M9", 27.760, 63.710], ["M9", 16.960, 44.270], ["M9", 16.960, 46.430], ["M9", 16.960, 48.590], ["M9", 16.960, 50.750], ["M9", 16.960, 52.910], ["M9", 16.960, 55.070], ["M9", 16.960, 57.230], ["M9", 16.960, 59.390], ["M9", 16.960, 61.550], ["M9", 16.960, 63.710], ["M9", 114.160, 44.270], ["M9", 114.160, 46.430], ["M9", 114.160, 48.590], ["M9", 114.160, 50.750], ["M9", 114.160, 52.910], ["M9", 114.160, 55.070], ["M9", 114.160, 57.230], ["M9", 114.160, 59.390], ["M9", 114.160, 61.550], ["M9", 114.160, 63.710], ["M9", 103.360, 44.270], ["M9", 103.360, 46.430], ["M9", 103.360, 48.590], ["M9", 103.360, 50.750], ["M9", 103.360, 52.910], ["M9", 103.360, 55.070], ["M9", 103.360, 57.230], ["M9", 103.360, 59.390], ["M9", 103.360, 61.550], ["M9", 103.360, 63.710], ["M9", 200.560, 44.270], ["M9", 200.560, 46.430], ["M9", 200.560, 48.590], ["M9", 200.560, 50.750], ["M9", 200.560, 52.910], ["M9", 200.560, 55.070], ["M9", 200.560, 57.230], ["M9", 200.560, 59.390], ["M9", 200.560, 61.550], ["M9", 200.560, 63.710], ["M9", 189.760, 44.270], ["M9", 189.760, 46.430], ["M9", 189.760, 48.590], ["M9", 189.760, 50.750], ["M9", 189.760, 52.910], ["M9", 189.760, 55.070], ["M9", 189.760, 57.230], ["M9", 189.760, 59.390], ["M9", 189.760, 61.550], ["M9", 189.760, 63.710], ["M9", 286.960, 44.270], ["M9", 286.960, 46.430], ["M9", 286.960, 48.590], ["M9", 286.960, 50.750], ["M9", 286.960, 52.910], ["M9", 286.960, 55.070], ["M9", 286.960, 57.230], ["M9", 286.960, 59.390], ["M9", 286.960, 61.550], ["M9", 286.960, 63.710], ["M9", 276.160, 44.270], ["M9", 276.160, 46.430], ["M9", 276.160, 48.590], ["M9", 276.160, 50.750], ["M9", 276.160, 52.910], ["M9", 276.160, 55.070], ["M9", 276.160, 57.230], ["M9", 276.160, 59.390], ["M9", 276.160, 61.550], ["M9", 276.160, 63.710], ["M9", 373.360, 44.270], ["M9", 373.360, 46.430], ["M9", 373.360, 48.590], ["M9", 373.360, 50.750], ["M9", 373.360, 52.910], ["M9", 373.360, 55.070], ["M9", 373.360, 57.230], ["M9", 373.360, 59.390], ["M9", 373.360, 61.550], ["M9", 373.360, 63.710], ["M9", 362.560, 44.270], ["M9", 362.560, 46.430], ["M9", 362.560, 48.590], ["M9", 362.560, 50.750], ["M9", 362.560, 52.910], ["M9", 362.560, 55.070], ["M9", 362.560, 57.230], ["M9", 362.560, 59.390], ["M9", 362.560, 61.550], ["M9", 362.560, 63.710], ["M9", 459.760, 44.270], ["M9", 459.760, 46.430], ["M9", 459.760, 48.590], ["M9", 459.760, 50.750], ["M9", 459.760, 52.910], ["M9", 459.760, 55.070], ["M9", 459.760, 57.230], ["M9", 459.760, 59.390], ["M9", 459.760, 61.550], ["M9", 459.760, 63.710], ["M9", 448.960, 44.270], ["M9", 448.960, 46.430], ["M9", 448.960, 48.590], ["M9", 448.960, 50.750], ["M9", 448.960, 52.910], ["M9", 448.960, 55.070], ["M9", 448.960, 57.230], ["M9", 448.960, 59.390], ["M9", 448.960, 61.550], ["M9", 448.960, 63.710], ["M9", 70.960, 87.470], ["M9", 70.960, 89.630], ["M9", 70.960, 91.790], ["M9", 70.960, 93.950], ["M9", 70.960, 96.110], ["M9", 70.960, 98.270], ["M9", 70.960, 100.430], ["M9", 70.960, 102.590], ["M9", 70.960, 104.750], ["M9", 70.960, 106.910], ["M9", 60.160, 87.470], ["M9", 60.160, 89.630], ["M9", 60.160, 91.790], ["M9", 60.160, 93.950], ["M9", 60.160, 96.110], ["M9", 60.160, 98.270], ["M9", 60.160, 100.430], ["M9", 60.160, 102.590], ["M9", 60.160, 104.750], ["M9", 60.160, 106.910], ["M9", 157.360, 87.470], ["M9", 157.360, 89.630], ["M9", 157.360, 91.790], ["M9", 157.360, 93.950], ["M9", 157.360, 96.110], ["M9", 157.360, 98.270], ["M9", 157.360, 100.430], ["M9", 157.360, 102.590], ["M9", 157.360, 104.750], ["M9", 157.360, 106.910], ["M9", 146.560, 87.470], ["M9", 146.560, 89.630], ["M9", 146.560, 91.790], ["M9", 146.560, 93.950], ["M9", 146.560, 96.110], ["M9", 146.560, 98.270], ["M9", 146.560, 100.430], ["M9", 146.560, 102.590], ["M9", 146.560, 104.750], ["M9", 146.560, 106.910], ["M9", 243.760, 87.470], ["M9", 243.760, 89.630], ["M9", 243.760, 91.790], ["M9", 243.760, 93.950], ["M9", 243.760, 96.110], ["M9", 243.760, 98.270], ["M9", 243.760, 100.430], ["M9", 243.760, 102.590], ["M9", 243.760, 104.750], ["M9", 243.760, 106.910], ["M9", 232.960, 87.470], ["M9", 232.960, 89.630], ["M9", 232.960, 91.790], ["M9", 232.960, 93.950], ["M9", 232.960, 96.110], ["M9", 232.960, 98.270], ["M9", 232.960, 100.430], ["M9", 232.960, 102.590], ["M9", 232.960, 104.750], ["M9", 232.960, 106.910], ["M9", 330.160, 87.470], ["M9", 330.160, 89.630], ["M9", 330.160, 91.790], ["M9", 330.160, 93.950], ["M9", 330.160, 96.110], ["M9", 330.160, 98.270], ["M9", 330.160, 100.430], ["M9", 330.160, 102.590], ["M9", 330.160, 104.750], ["M9", 330.160, 106.910], ["M9", 319.360, 87.470], ["M9", 319.360, 89.630], ["M9", 319.360, 91.790], ["M9", 319.360, 93.950], ["M9", 319.360, 96.110], ["M9", 319.360, 98.270], ["M9", 319.360, 100.430], ["M9", 319.360, 102.590], ["M9", 319.360, 104.750], ["M9", 319.360, 106.910], ["M9", 416.560, 87.470], ["M9", 416.560, 89.630], ["M9", 416.560, 91.790], ["M9", 416.560, 93.950], ["M9", 416.560, 96.110], ["M9", 416.560, 98.270], ["M9", 416.560, 100.430], ["M9", 416.560, 102.590], ["M9", 416.560, 104.750], ["M9", 416.560, 106.910], ["M9", 405.760, 87.470], ["M9", 405.760, 89.630], ["M9", 405.760, 91.790], ["M9", 405.760, 93.950], ["M9", 405.760, 96.110], ["M9", 405.760, 98.270], ["M9", 405.760, 100.430], ["M9", 405.760, 102.590], ["M9", 405.760, 104.750], ["M9", 405.760, 106.910], ["M9", 27.760, 130.670], ["M9", 27.760, 132.830], ["M9", 27.760, 134.990], ["M9", 27.760, 137.150], ["M9", 27.760, 139.310], ["M9", 27.760, 141.470], ["M9", 27.760, 143.630], ["M9", 27.760, 145.790], ["M9", 27.760, 147.950], ["M9", 27.760, 150.110], ["M9", 16.960, 130.670], ["M9", 16.960, 132.830], ["M9", 16.960, 134.990], ["M9", 16.960, 137.150], ["M9", 16.960, 139.310], ["M9", 16.960, 141.470], ["M9", 16.960, 143.630], ["M9", 16.960, 145.790], ["M9", 16.960, 147.950], ["M9", 16.960, 150.110], ["M9", 114.160, 130.670], ["M9", 114.160, 132.830], ["M9", 114.160, 134.990], ["M9", 114.160, 137.150], ["M9", 114.160, 139.310], ["M9", 114.160, 141.470], ["M9", 114.160, 143.630], ["M9", 114.160, 145.790], ["M9", 114.160, 147.950], ["M9", 114.160, 150.110], ["M9", 103.360, 130.670], ["M9", 103.360, 132.830], ["M9", 103.360, 134.990], ["M9", 103.360, 137.150], ["M9", 103.360, 139.310], ["M9", 103.360, 141.470], ["M9", 103.360, 143.630], ["M9", 103.360, 145.790], ["M9", 103.360, 147.950], ["M9", 103.360, 150.110], ["M9", 200.560, 130.670], ["M9", 200.560, 132.830], ["M9", 200.560, 134.990], ["M9", 200.560, 137.150], ["M9", 200.560, 139.310], ["M9", 200.560, 141.470], ["M9", 200.560, 143.630], ["M9", 200.560, 145.790], ["M9", 200.560, 147.950], ["M9", 200.560, 150.110], ["M9", 189.760, 130.670], ["M9", 189.760, 132.830], ["M9", 189.760, 134.990], ["M9", 189.760, 137.150], ["M9", 189.760, 139.310], ["M9", 189.760, 141.470], ["M9", 189.760, 143.630], ["M9", 189.760, 145.790], ["M9", 189.760, 147.950], ["M9", 189.760, 150.110], ["M9", 286.960, 130.670], ["M9", 286.960, 132.830], ["M9", 286.960, 134.990], ["M9", 286.960, 137.150], ["M9", 286.960, 139.310], ["M9", 286.960, 141.470], ["M9", 286.960, 143.630], ["M9", 286.960, 145.790], ["M9", 286.960, 147.950], ["M9", 286.960, 150.110], ["M9", 276.160, 130.670], ["M9", 276.160, 132.830], ["M9", 276.160, 134.990], ["M9", 276.160, 137.150], ["M9", 276.160, 139.310], ["M9", 276.160, 141.470], ["M9", 276.160, 143.630], ["M9", 276.160, 145.790], ["M9", 276.160, 147.950], ["M9", 276.160, 150.110], ["M9", 373.360, 130.670], ["M9", 373.360, 132.830], ["M9", 373.360, 134.990], ["M9", 373.360, 137.150], ["M9", 373.360, 139.310], ["M9", 373.360, 141.470], ["M9", 373.360, 143.630], ["M9", 373.360, 145.790], ["M9", 373.360, 147.950], ["M9", 373.360, 150.110], ["M9", 362.560, 130.670], ["M9", 362.560, 132.830], ["M9", 362.560, 134.990], ["M9", 362.560, 137.150], ["M9", 362.560, 139.310], ["M9", 362.560, 141.470], ["M9", 362.560, 143.630], ["M9", 362.560, 145.790], ["M9", 362.560, 147.950], ["M9", 362.560, 150.110], ["M9", 459.760, 130.670], ["M9", 459.760, 132.830], ["M9", 459.760, 134.990], ["M9", 459.760, 137.150], ["M9", 459.760, 139.310], ["M9", 459.760, 141.470], ["M9", 459.760, 143.630], ["M9", 459.760, 145.790], ["M9", 459.760, 147.950], ["M9", 459.760, 150.110], ["M9", 448.960, 130.670], ["M9", 448.960, 132.830], ["M9", 448.960, 134.990], ["M9", 448.960, 137.150], ["M9", 448.960, 139.310], ["M9", 448.960, 141.470], ["M9", 448.960, 143.630], ["M9", 448.960, 145.790], ["M9", 448.960, 147.950], ["M9", 448.960, 150.110], ["M9", 70.960, 173.870], ["M9", 70.960, 176.030], ["M9", 70.960, 178.190], ["M9", 70.960, 180.350], ["M9", 70.960, 182.510], ["M9", 70.960, 184.670], ["M9", 70.960, 186.830], ["M9", 70.960, 188.990], ["M9", 70.960, 191.150], ["M9", 70.960, 193.310], ["M9", 60.160, 173.870], ["M9", 60.160, 176.030], ["M9", 60.160, 178.190], ["M9", 60.160, 180.350], ["M9", 60.160, 182.510], ["M9", 60.160, 184.670], ["M9", 60.160, 186.830], ["M9", 60.160, 188.990], ["M9", 60.160, 191.150], ["M9", 60.160, 193.310], ["M9", 157.360, 173.870], ["M9", 157.360, 176.030], ["M9", 157.360, 178.190], ["M9", 157.360, 180.350], ["M9", 157.360, 182.510], ["M9", 157.360, 184.670], ["M9", 157.360, 186.830], ["M9", 157.360, 188.990], ["M9", 157.360, 191.150], ["M9", 157.360, 193.310], ["M9", 146.560, 173.870], ["M9", 146.560, 176.030], ["M9", 146.560, 178.190], ["M9", 146.560, 180.350], ["M9", 146.560, 182.510], ["M9", 146.560, 184.670], ["M9", 146.560, 186.830], ["M9", 146.560, 188.990], ["M9", 146.560, 191.150], ["M9", 146.560, 193.310], ["M9", 243.760, 173.870], ["M9", 243.760, 176.030], ["M9", 243.760, 178.190], ["M9", 243.760, 180.350], ["M9", 243.760, 182.510], ["M9", 243.760, 184.670], ["M9", 243.760, 186.830], ["M9", 243.760, 188.990], ["M9", 243.760, 191.150], ["M9", 243.760, 193.310], ["M9", 232.960, 173.870], ["M9", 232.960, 176.030], ["M9", 232.960, 178.190], ["M9", 232.960, 180.350], ["M9", 232.960, 182.510], ["M9", 232.960, 184.670], ["M9", 232.960, 186.830], ["M9", 232.960, 188.990], ["M9", 232.960, 191.150], ["M9", 232.960, 193.310], ["M9", 330.160, 173.870], ["M9", 330.160, 176.030], ["M9", 330.160, 178.190], ["M9", 330.160, 180.350], ["M9", 330.160, 182.510], ["M9", 330.160, 184.670], ["M9", 330.160, 186.830], ["M9", 330.160, 188.990], ["M9", 330.160, 191.150], ["M9", 330.160, 193.310], ["M9", 319.360, 173.870], ["M9", 319.360, 176.030], ["M9", 319.360, 178.190], ["M9", 319.360, 180.350], ["M9", 319.360, 182.510], ["M9", 319.360, 184.670], ["M9", 319.360, 186.830], ["M9", 319.360, 188.990], ["M9", 319.360, 191.150], ["M9", 319.360, 193.310], ["M9", 416.560, 173.870], ["M9", 416.560, 176.030], ["M9", 416.560, 178.190], ["M9", 416.560, 180.350], ["M9", 416.560, 182.510], ["M9", 416.560, 184.670], ["M9", 416.560, 186.830], ["M9", 416.560, 188.990], ["M9", 416.560, 191.150], ["M9", 416.560, 193.310], ["M9", 405.760, 173.870], ["M9", 405.760, 176.030], ["M9", 405.760, 178.190], ["M9", 405.760, 180.350], ["M9", 405.760, 182.510], ["M9", 405.760, 184.670], ["M9", 405.760, 186.830], ["M9", 405.760, 188.990], ["M9", 405.760, 191.150], ["M9", 405.760, 193.310], ["M9", 27.760, 217.070], ["M9", 27.760, 219.230], ["M9", 27.760, 221.390], ["M9", 27.760, 223.550], ["M9", 27.760, 225.710], ["M9", 27.760, 227.870], ["M9", 27.760, 230.030], ["M9", 27.760, 232.190], ["M9", 27.760, 234.350], ["M9", 27.760, 236.510], ["M9", 16.960, 217.070], ["M9", 16.960, 219.230], ["M9", 16.960, 221.390], ["M9", 16.960, 223.550], ["M9", 16.960, 225.710], ["M9", 16.960, 227.870], ["M9", 16.960, 230.030], ["M9", 16.960, 232.190], ["M9", 16.960, 234.350], ["M9", 16.960, 236.510], ["M9", 114.160, 217.070], ["M9", 114.160, 219.230], ["M9", 114.160, 221.390], ["M9", 114.160, 223.550], ["M9", 114.160, 225.710], ["M9", 114.160, 227.870], ["M9", 114.160, 230.030], ["M9", 114.160, 232.190], ["M9", 114.160, 234.350], ["M9", 114.160, 236.510], ["M9", 103.360, 217.070], ["M9", 103.360, 219.230], ["M9", 103.360, 221.390], ["M9", 103.360, 223.550], ["M9", 103.360, 225.710], ["M9", 103.360, 227.870], ["M9", 103.360, 230.030], ["M9", 103.360, 232.190], ["M9", 103.360, 234.350], ["M9", 103.360, 236.510], ["M9", 200.560, 217.070], ["M9", 200.560, 219.230], ["M9", 200.560, 221.390], ["M9", 200.560, 223.550], ["M9", 200.560, 225.710], ["M9", 200.560, 227.870], ["M9", 200.560, 230.030], ["M9", 200.560, 232.190], ["M9", 200.560, 234.350], ["M9", 200.560, 236.510], ["M9", 189.760, 217.070], ["M9", 189.760, 219.230], ["M9", 189.760, 221.390], ["M9", 189.760, 223.550], ["M9", 189.760, 225.710], ["M9", 189.760, 227.870], ["M9", 189.760, 230.030], ["M9", 189.760, 232.190], ["M9", 189.760, 234.350], ["M9", 189.760, 236.510], ["M9", 286.960, 217.070], ["M9", 286.960, 219.230], ["M9", 286.960, 221.390], ["M9", 286.960, 223.550], ["M9", 286.960, 225.710], ["M9", 286.960, 227.870], ["M9", 286.960, 230.030], ["M9", 286.960, 232.190], ["M9", 286.960, 234.350], ["M9", 286.960, 236.510], ["M9", 276.160, 217.070], ["M9", 276.160, 219.230], ["M9", 276.160, 221.390], ["M9", 276.160, 223.550], ["M9", 276.160, 225.710], ["M9", 276.160, 227.870], ["M9", 276.160, 230.030], ["M9", 276.160, 232.190], ["M9", 276.160, 234.350], ["M9", 276.160, 236.510], ["M9", 373.360, 217.070], ["M9", 373.360, 219.230], ["M9", 373.360, 221.390], ["M9", 373.360, 223.550], ["M9", 373.360, 225.710], ["M9", 373.360, 227.870], ["M9", 373.360, 230.030], ["M9", 373.360, 232.190], ["M9", 373.360, 234.350], ["M9", 373.360, 236.510], ["M9", 362.560, 217.070], ["M9", 362.560, 219.230], ["M9", 362.560, 221.390], ["M9", 362.560, 223.550], ["M9", 362.560, 225.710], ["M9", 362.560, 227.870], ["M9", 362.560, 230.030], ["M9", 362.560, 232.190], ["M9", 362.560, 234.350], ["M9", 362.560, 236.510], ["M9", 459.760, 217.070], ["M9", 459.760, 219.230], ["M9", 459.760, 221.390], ["M9", 459.760, 223.550], ["M9", 459.760, 225.710], ["M9", 459.760, 227.870], ["M9", 459.760, 230.030], ["M9", 459.760, 232.190], ["M9", 459.760, 234.350], ["M9", 459.760, 236.510], ["M9", 448.960, 217.070], ["M9", 448.960, 219.230], ["M9", 448.960, 221.390], ["M9", 448.960, 223.550], ["M9", 448.960, 225.710], ["M9", 448.960, 227.870], ["M9", 448.960, 230.030], ["M9", 448.960, 232.190], ["M9", 448.960, 234.350], ["M9", 448.960, 236.510], ["M9", 70.960, 260.270], ["M9", 70.960, 262.430], ["M9", 70.960, 264.590], ["M9", 70.960, 266.750], ["M9", 70.960, 268.910], ["M9", 70.960, 271.070], ["M9", 70.960, 273.230], ["M9", 70.960, 275.390], ["M9", 70.960, 277.550], ["M9", 70.960, 279.710], ["M9", 60.160, 260.270], ["M9", 60.160, 262.430], ["M9", 60.160, 264.590], ["M9", 60.160, 266.750], ["M9", 60.160, 268.910], ["M9", 60.160, 271.070], ["M9", 60.160, 273.230], ["M9", 60.160, 275.390], ["M9", 60.160, 277.550], ["M9", 60.160, 279.710], ["M9", 157.360, 260.270], ["M9", 157.360, 262.430], ["M9", 157.360, 264.590], ["M9", 157.360, 266.750], ["M9", 157.360, 268.910], ["M9", 157.360, 271.070], ["M9", 157.360, 273.230], ["M9", 157.360, 275.390], ["M9", 157.360, 277.550], ["M9", 157.360, 279.710], ["M9", 146.560, 260.270], ["M9", 146.560, 262.430], ["M9", 146.560, 264.590], ["M9", 146.560, 266.750], ["M9", 146.560, 268.910], ["M9", 146.560, 271.070], ["M9", 146.560, 273.230], ["M9", 146.560, 275.390], ["M9", 146.560, 277.550], ["M9", 146.560, 279.710], ["M9", 243.760, 260.270], ["M9", 243.760, 262.430], ["M9", 243.760, 264.590], ["M9", 243.760, 266.750], ["M9", 243.760, 268.910], ["M9", 243.760, 271.070], ["M9", 243.760, 273.230], ["M9", 243.760, 275.390], ["M9", 243.760, 277.550], ["M9", 243.760, 279.710], ["M9", 232.960, 260.270], ["M9", 232.960, 262.430], ["M9", 232.960, 264.590], ["M9", 232.960, 266.750], ["M9", 232.960, 268.910], ["M9", 232.960, 271.070], ["M9", 232.960, 273.230], ["M9", 232.960, 275.390], ["M9", 232.960, 277.550], ["M9", 232.960, 279.710], ["M9", 330.160, 260.270], ["M9", 330.160, 262.430], ["M9", 330.160, 264.590], ["M9", 330.160, 266.750], ["M9", 330.160, 268.910], ["M9", 330.160, 271.070], ["M9", 330.160, 273.230], ["M9", 330.160, 275.390], ["M9", 330.160, 277.550], ["M9", 330.160, 279.710], ["M9", 319.360, 260.270], ["M9", 319.360, 262.430], ["M9", 319.360, 264.590], ["M9", 319.360, 266.750], ["M9", 319.360, 268.910], ["M9", 319.360, 271.070], ["M9", 319.360, 273.230], ["M9", 319.360, 275.390], ["M9", 319.360, 277.550], ["M9", 319.360, 279.710], ["M9", 416.560, 260.270], ["M9", 416.560, 262.430], ["M9", 416.560, 264.590], ["M9", 416.560, 266.750], ["M9", 416.560, 268.910], ["M9", 416.560, 271.070], ["M9", 416.560, 273.230], ["M9", 416.560, 275.390], ["M9", 416.560, 277.550], ["M9", 416.560, 279.710], ["M9", 405.760, 260.270], ["M9", 405.760, 262.430], ["M9", 405.760, 264.590], ["M9", 405.760, 266.750], ["M9", 405.760, 268.910], ["M9", 405.760, 271.070], ["M9", 405.760, 273.230], ["M9", 405.760, 275.390], ["M9", 405.760, 277.550], ["M9", 405.760, 279.710], ["M9", 27.760, 303.470], ["M9", 27.760, 305.630], ["M9", 27.760, 307.790], ["M9", 27.760, 309.950], ["M9", 27.760, 312.110], ["M9", 27.760, 314.270], ["M9", 27.760, 316.430], ["M9", 27.760, 318.590], ["M9", 27.760, 320.750], ["M9", 27.760, 322.910], ["M9", 16.960, 303.470], ["M9", 16.960, 305.630], ["M9", 16.960, 307.790], ["M9", 16.960, 309.950], ["M9", 16.960, 312.110], ["M9", 16.960, 314.270], ["M9", 16.960, 316.430], ["M9", 16.960, 318.590], ["M9", 16.960, 320.750], ["M9", 16.960, 322.910], ["M9", 114.160, 303.470], ["M9", 114.160, 305.630], ["M9", 114.160, 307.790], ["M9", 114.160, 309.950], ["M9", 114.160, 312.110], ["M9", 114.160, 314.270], ["M9", 114.160, 316.430], ["M9", 114.160, 318.590], ["M9", 114.160, 320.750], ["M9", 114.160, 322.910], ["M9", 103.360, 303.470], ["M9", 103.360, 305.630], ["M9", 103.360, 307.790], ["M9", 103.360, 309.950], ["M9", 103.360, 312.110], ["M9", 103.360, 314.270], ["M9", 103.360, 316.430], ["M9", 103.360, 318.590], ["M9", 103.360, 320.750], ["M9", 103.360, 322.910], ["M9", 200.560, 303.470], ["M9", 200.560, 305.630], ["M9", 200.560, 307.790], ["M9", 200.560, 309.950], ["M9", 200.560, 312.110], ["M9", 200.560, 314.270], ["M9", 200.560, 316.430], ["M9", 200.560, 318.590], ["M9", 200.560, 320.750], ["M9", 200.560, 322.910], ["M9", 189.760, 303.470], ["M9", 189.760, 305.630], ["M9", 189.760, 307.790], ["M9", 189.760, 309.950], ["M9", 189.760, 312.110], ["M9", 189.760, 314.270], ["M9", 189.760, 316.430], ["M9", 189.760, 318.590], ["M9", 189.760, 320.750], ["M9", 189.760, 322.910], ["M9", 286.960, 303.470], ["M9", 286.960, 305.630], ["M9", 286.960, 307.790], ["M9", 286.960, 309.950], ["M9", 286.960, 312.110], ["M9", 286.960, 314.270], ["M9", 286.960, 316.430], ["M9", 286.960, 318.590], ["M9", 286.960, 320.750], ["M9", 286.960, 322.910], ["M9", 276.160, 303.470], ["M9", 276.160, 305.630], ["M9", 276.160, 307.790], ["M9", 276.160, 309.950], ["M9", 276.160, 312.110], ["M9", 276.160, 314.270], ["M9", 276.160, 316.430], ["M9", 276.160, 318.590], ["M9", 276.160, 320.750], ["M9", 276.160, 322.910], ["M9", 373.360, 303.470], ["M9", 373.360, 305.630], ["M9", 373.360, 307.790], ["M9", 373.360, 309.950], ["M9", 373.360, 312.110], ["M9", 373.360, 314.270], ["M9", 373.360, 316.430], ["M9", 373.360, 318.590], ["M9", 373.360, 320.750], ["M9", 373.360, 322.910], ["M9", 362.560, 303.470], ["M9", 362.560, 305.630], ["M9", 362.560, 307.790], ["M9", 362.560, 309.950], ["M9", 362.560, 312.110], ["M9", 362.560, 314.270], ["M9", 362.560, 316.430], ["M9", 362.560, 318.590], ["M9", 362.560, 320.750], ["M9", 362.560, 322.910], ["M9", 459.760, 303.470], ["M9", 459.760, 305.630], ["M9", 459.760, 307.790], ["M9", 459.760, 309.950], ["M9", 459.760, 312.110], ["M9", 459.760, 314.270], ["M9", 459.760, 316.430], ["M9", 459.760, 318.590], ["M9", 459.760, 320.750], ["M9", 459.760, 322.910], ["M9", 448.960, 303.470], ["M9", 448.960, 305.630], ["M9", 448.960, 307.790], ["M9", 448.960, 309.950], ["M9", 448.960, 312.110], ["M9", 448.960, 314.270], ["M9", 448.960, 316.430], ["M9", 448.960, 318.590], ["M9", 448.960, 320.750], ["M9", 448.960, 322.910], ["M9", 70.960, 346.670], ["M9", 70.960, 348.830], ["M9", 70.960, 350.990], ["M9", 70.960, 353.150], ["M9", 70.960, 355.310], ["M9", 70.960, 357.470], ["M9", 70.960, 359.630], ["M9", 70.960, 361.790], ["M9", 70.960, 363.950], ["M9", 60.160, 346.670], ["M9", 60.160, 348.830], ["M9", 60.160, 350.990], ["M9", 60.160, 353.150], ["M9", 60.160, 355.310], ["M9", 60.160, 357.470], ["M9", 60.160, 359.630], ["M9", 60.160, 361.790], ["M9", 60.160, 363.950], ["M9", 157.360, 346.670], ["M9", 157.360, 348.830], ["M9", 157.360, 350.990], ["M9", 157.360, 353.150], ["M9", 157.360, 355.310], ["M9", 157.360, 357.470], ["M9", 157.360, 359.630], ["M9", 157.360, 361.790], ["M9", 157.360, 363.950], ["M9", 146.560, 346.670], ["M9", 146.560, 348.830], ["M9", 146.560, 350.990], ["M9", 146.560, 353.150], ["M9", 146.560, 355.310], ["M9", 146.560, 357.470], ["M9", 146.560, 359.630], ["M9", 146.560, 361.790], ["M9", 146.560, 363.950], ["M9", 243.760, 346.670], ["M9", 243.760, 348.830], ["M9", 243.760, 350.990], ["M9", 243.760, 353.150], ["M9", 243.760, 355.310], ["M9", 243.760, 357.470], ["M9", 243.760, 359.630], ["M9", 243.760, 361.790], ["M9", 243.760, 363.950], ["M9", 232.960, 346.670], ["M9", 232.960, 348.830], ["M9", 232.960, 350.990], ["M9", 232.960, 353.150], ["M9", 232.960, 355.310], ["M9", 232.960, 357.470], ["M9", 232.960, 359.630], ["M9", 232.960, 361.790], ["M9", 232.960, 363.950], ["M9", 330.160, 346.670], ["M9", 330.160, 348.830], ["M9", 330.160, 350.990], ["M9", 330.160, 353.150], ["M9", 330.160, 355.310], ["M9", 330.160, 357.470], ["M9", 330.160, 359.630], ["M9", 330.160, 361.790], ["M9", 330.160, 363.950], ["M9", 319.360, 346.670], ["M9", 319.360, 348.830], ["M9", 319.360, 350.990], ["M9", 319.360, 353.150], ["M9", 319.360, 355.310], ["M9", 319.360, 357.470], ["M9", 319.360, 359.630], ["M9", 319.360, 361.790], ["M9", 319.360, 363.950], ["M9", 416.560, 346.670], ["M9", 416.560, 348.830], ["M9", 416.560, 350.990], ["M9", 416.560, 353.150], ["M9", 416.560, 355.310], ["M9", 416.560, 357.470], ["M9", 416.560, 359.630], ["M9", 416.560, 361.790], ["M9", 416.560, 363.950], ["M9", 405.760, 346.670], ["M9", 405.760, 348.830], ["M9", 405.760, 350.990], ["M9", 405.760, 353.150], ["M9", 405.760, 355.310], ["M9", 405.760, 357.470], ["M9", 405.760, 359.630], ["M9", 405.760, 361.790], ["M9", 405.760, 363.950]]
