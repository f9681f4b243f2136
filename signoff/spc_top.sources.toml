# bump feed points of spc_top on M9, written by flow/spc_top/grid.tcl
# (build/spc_top/power_sources.toml) and copied here by make top-sources
[power]
sources.VDD = [["M9", 17.580, 4.430], ["M9", 17.580, 10.430], ["M9", 17.580, 16.430], ["M9", 11.580, 4.430], ["M9", 11.580, 10.430], ["M9", 11.580, 16.430], ["M9", 5.580, 4.430], ["M9", 5.580, 10.430], ["M9", 5.580, 16.430], ["M9", 89.580, 4.430], ["M9", 89.580, 10.430], ["M9", 89.580, 16.430], ["M9", 83.580, 4.430], ["M9", 83.580, 10.430], ["M9", 83.580, 16.430], ["M9", 77.580, 4.430], ["M9", 77.580, 10.430], ["M9", 77.580, 16.430], ["M9", 155.580, 4.430], ["M9", 155.580, 10.430], ["M9", 155.580, 16.430], ["M9", 149.580, 4.430], ["M9", 149.580, 10.430], ["M9", 149.580, 16.430], ["M9", 227.580, 4.430], ["M9", 227.580, 10.430], ["M9", 227.580, 16.430], ["M9", 221.580, 4.430], ["M9", 221.580, 10.430], ["M9", 221.580, 16.430], ["M9", 299.580, 4.430], ["M9", 299.580, 10.430], ["M9", 299.580, 16.430], ["M9", 293.580, 4.430], ["M9", 293.580, 10.430], ["M9", 293.580, 16.430], ["M9", 287.580, 4.430], ["M9", 287.580, 10.430], ["M9", 287.580, 16.430], ["M9", 371.580, 4.430], ["M9", 371.580, 10.430], ["M9", 371.580, 16.430], ["M9", 365.580, 4.430], ["M9", 365.580, 10.430], ["M9", 365.580, 16.430], ["M9", 359.580, 4.430], ["M9", 359.580, 10.430], ["M9", 359.580, 16.430], ["M9", 443.580, 4.430], ["M9", 443.580, 10.430], ["M9", 443.580, 16.430], ["M9", 437.580, 4.430], ["M9", 437.580, 10.430], ["M9", 437.580, 16.430], ["M9", 431.580, 4.430], ["M9", 431.580, 10.430], ["M9", 431.580, 16.430], ["M9", 53.580, 39.790], ["M9", 53.580, 45.790], ["M9", 53.580, 51.790], ["M9", 47.580, 39.790], ["M9", 47.580, 45.790], ["M9", 47.580, 51.790], ["M9", 41.580, 39.790], ["M9", 41.580, 45.790], ["M9", 41.580, 51.790], ["M9", 125.580, 39.790], ["M9", 125.580, 45.790], ["M9", 125.580, 51.790], ["M9", 119.580, 39.790], ["M9", 119.580, 45.790], ["M9", 119.580, 51.790], ["M9", 113.580, 39.790], ["M9", 113.580, 45.790], ["M9", 113.580, 51.790], ["M9", 191.580, 39.790], ["M9", 191.580, 45.790], ["M9", 191.580, 51.790], ["M9", 185.580, 39.790], ["M9", 185.580, 45.790], ["M9", 185.580, 51.790], ["M9", 263.580, 39.790], ["M9", 263.580, 45.790], ["M9", 263.580, 51.790], ["M9", 257.580, 39.790], ["M9", 257.580, 45.790], ["M9", 257.580, 51.790], ["M9", 251.580, 39.790], ["M9", 251.580, 45.790], ["M9", 251.580, 51.790], ["M9", 335.580, 39.790], ["M9", 335.580, 45.790], ["M9", 335.580, 51.790], ["M9", 329.580, 39.790], ["M9", 329.580, 45.790], ["M9", 329.580, 51.790], ["M9", 323.580, 39.790], ["M9", 323.580, 45.790], ["M9", 323.580, 51.790], ["M9", 407.580, 39.790], ["M9", 407.580, 45.790], ["M9", 407.580, 51.790], ["M9", 401.580, 39.790], ["M9", 401.580, 45.790], ["M9", 401.580, 51.790], ["M9", 395.580, 39.790], ["M9", 395.580, 45.790], ["M9", 395.580, 51.790], ["M9", 17.580, 75.150], ["M9", 17.580, 81.150], ["M9", 17.580, 87.150], ["M9", 11.580, 75.150], ["M9", 11.580, 81.150], ["M9", 11.580, 87.150], ["M9", 5.580, 75.150], ["M9", 5.580, 81.150], ["M9", 5.580, 87.150], ["M9", 89.580, 75.150], ["M9", 89.580, 81.150], ["M9", 89.580, 87.150], ["M9", 83.580, 75.150], ["M9", 83.580, 81.150], ["M9", 83.580, 87.150], ["M9", 77.580, 75.150], ["M9", 77.580, 81.150], ["M9", 77.580, 87.150], ["M9", 155.580, 75.150], ["M9", 155.580, 81.150], ["M9", 155.580, 87.150], ["M9", 149.580, 75.150], ["M9", 149.580, 81.150], ["M9", 149.580, 87.150], ["M9", 227.580, 75.150], ["M9", 227.580, 81.150], ["M9", 227.580, 87.150], ["M9", 221.580, 75.150], ["M9", 221.580, 81.150], ["M9", 221.580, 87.150], ["M9", 299.580, 75.150], ["M9", 299.580, 81.150], ["M9", 299.580, 87.150], ["M9", 293.580, 75.150], ["M9", 293.580, 81.150], ["M9", 293.580, 87.150], ["M9", 287.580, 75.150], ["M9", 287.580, 81.150], ["M9", 287.580, 87.150], ["M9", 371.580, 75.150], ["M9", 371.580, 81.150], ["M9", 371.580, 87.150], ["M9", 365.580, 75.150], ["M9", 365.580, 81.150], ["M9", 365.580, 87.150], ["M9", 359.580, 75.150], ["M9", 359.580, 81.150], ["M9", 359.580, 87.150], ["M9", 443.580, 75.150], ["M9", 443.580, 81.150], ["M9", 443.580, 87.150], ["M9", 437.580, 75.150], ["M9", 437.580, 81.150], ["M9", 437.580, 87.150], ["M9", 431.580, 75.150], ["M9", 431.580, 81.150], ["M9", 431.580, 87.150], ["M9", 53.580, 110.510], ["M9", 53.580, 116.510], ["M9", 53.580, 122.510], ["M9", 47.580, 110.510], ["M9", 47.580, 116.510], ["M9", 47.580, 122.510], ["M9", 41.580, 110.510], ["M9", 41.580, 116.510], ["M9", 41.580, 122.510], ["M9", 125.580, 110.510], ["M9", 125.580, 116.510], ["M9", 125.580, 122.510], ["M9", 119.580, 110.510], ["M9", 119.580, 116.510], ["M9", 119.580, 122.510], ["M9", 113.580, 110.510], ["M9", 113.580, 116.510], ["M9", 113.580, 122.510], ["M9", 191.580, 110.510], ["M9", 191.580, 116.510], ["M9", 191.580, 122.510], ["M9", 185.580, 110.510], ["M9", 185.580, 116.510], ["M9", 185.580, 122.510], ["M9", 263.580, 110.510], ["M9", 263.580, 116.510], ["M9", 263.580, 122.510], ["M9", 257.580, 110.510], ["M9", 257.580, 116.510], ["M9", 257.580, 122.510], ["M9", 251.580, 110.510], ["M9", 251.580, 116.510], ["M9", 251.580, 122.510], ["M9", 335.580, 110.510], ["M9", 335.580, 116.510], ["M9", 335.580, 122.510], ["M9", 329.580, 110.510], ["M9", 329.580, 116.510], ["M9", 329.580, 122.510], ["M9", 323.580, 110.510], ["M9", 323.580, 116.510], ["M9", 323.580, 122.510], ["M9", 407.580, 110.510], ["M9", 407.580, 116.510], ["M9", 407.580, 122.510], ["M9", 401.580, 110.510], ["M9", 401.580, 116.510], ["M9", 401.580, 122.510], ["M9", 395.580, 110.510], ["M9", 395.580, 116.510], ["M9", 395.580, 122.510], ["M9", 17.580, 145.870], ["M9", 17.580, 151.870], ["M9", 17.580, 157.870], ["M9", 11.580, 145.870], ["M9", 11.580, 151.870], ["M9", 11.580, 157.870], ["M9", 5.580, 145.870], ["M9", 5.580, 151.870], ["M9", 5.580, 157.870], ["M9", 89.580, 145.870], ["M9", 89.580, 151.870], ["M9", 89.580, 157.870], ["M9", 83.580, 145.870], ["M9", 83.580, 151.870], ["M9", 83.580, 157.870], ["M9", 77.580, 145.870], ["M9", 77.580, 151.870], ["M9", 77.580, 157.870], ["M9", 155.580, 145.870], ["M9", 155.580, 151.870], ["M9", 155.580, 157.870], ["M9", 149.580, 145.870], ["M9", 149.580, 151.870], ["M9", 149.580, 157.870], ["M9", 227.580, 145.870], ["M9", 227.580, 151.870], ["M9", 227.580, 157.870], ["M9", 221.580, 145.870], ["M9", 221.580, 151.870], ["M9", 221.580, 157.870], ["M9", 299.580, 145.870], ["M9", 299.580, 151.870], ["M9", 299.580, 157.870], ["M9", 293.580, 145.870], ["M9", 293.580, 151.870], ["M9", 293.580, 157.870], ["M9", 287.580, 145.870], ["M9", 287.580, 151.870], ["M9", 287.580, 157.870], ["M9", 371.580, 145.870], ["M9", 371.580, 151.870], ["M9", 371.580, 157.870], ["M9", 365.580, 145.870], ["M9", 365.580, 151.870], ["M9", 365.580, 157.870], ["M9", 359.580, 145.870], ["M9", 359.580, 151.870], ["M9", 359.580, 157.870], ["M9", 443.580, 145.870], ["M9", 443.580, 151.870], ["M9", 443.580, 157.870], ["M9", 437.580, 145.870], ["M9", 437.580, 151.870], ["M9", 437.580, 157.870], ["M9", 431.580, 145.870], ["M9", 431.580, 151.870], ["M9", 431.580, 157.870], ["M9", 53.580, 181.230], ["M9", 53.580, 187.230], ["M9", 53.580, 193.230], ["M9", 47.580, 181.230], ["M9", 47.580, 187.230], ["M9", 47.580, 193.230], ["M9", 41.580, 181.230], ["M9", 41.580, 187.230], ["M9", 41.580, 193.230], ["M9", 125.580, 181.230], ["M9", 125.580, 187.230], ["M9", 125.580, 193.230], ["M9", 119.580, 181.230], ["M9", 119.580, 187.230], ["M9", 119.580, 193.230], ["M9", 113.580, 181.230], ["M9", 113.580, 187.230], ["M9", 113.580, 193.230], ["M9", 191.580, 181.230], ["M9", 191.580, 187.230], ["M9", 191.580, 193.230], ["M9", 185.580, 181.230], ["M9", 185.580, 187.230], ["M9", 185.580, 193.230], ["M9", 263.580, 181.230], ["M9", 263.580, 187.230], ["M9", 263.580, 193.230], ["M9", 257.580, 181.230], ["M9", 257.580, 187.230], ["M9", 257.580, 193.230], ["M9", 251.580, 181.230], ["M9", 251.580, 187.230], ["M9", 251.580, 193.230], ["M9", 335.580, 181.230], ["M9", 335.580, 187.230], ["M9", 335.580, 193.230], ["M9", 329.580, 181.230], ["M9", 329.580, 187.230], ["M9", 329.580, 193.230], ["M9", 323.580, 181.230], ["M9", 323.580, 187.230], ["M9", 323.580, 193.230], ["M9", 407.580, 181.230], ["M9", 407.580, 187.230], ["M9", 407.580, 193.230], ["M9", 401.580, 181.230], ["M9", 401.580, 187.230], ["M9", 401.580, 193.230], ["M9", 395.580, 181.230], ["M9", 395.580, 187.230], ["M9", 395.580, 193.230], ["M9", 17.580, 216.590], ["M9", 17.580, 222.590], ["M9", 17.580, 228.590], ["M9", 11.580, 216.590], ["M9", 11.580, 222.590], ["M9", 11.580, 228.590], ["M9", 5.580, 216.590], ["M9", 5.580, 222.590], ["M9", 5.580, 228.590], ["M9", 89.580, 216.590], ["M9", 89.580, 222.590], ["M9", 89.580, 228.590], ["M9", 83.580, 216.590], ["M9", 83.580, 222.590], ["M9", 83.580, 228.590], ["M9", 77.580, 216.590], ["M9", 77.580, 222.590], ["M9", 77.580, 228.590], ["M9", 155.580, 216.590], ["M9", 155.580, 222.590], ["M9", 155.580, 228.590], ["M9", 149.580, 216.590], ["M9", 149.580, 222.590], ["M9", 149.580, 228.590], ["M9", 227.580, 216.590], ["M9", 227.580, 222.590], ["M9", 227.580, 228.590], ["M9", 221.580, 216.590], ["M9", 221.580, 222.590], ["M9", 221.580, 228.590], ["M9", 299.580, 216.590], ["M9", 299.580, 222.590], ["M9", 299.580, 228.590], ["M9", 293.580, 216.590], ["M9", 293.580, 222.590], ["M9", 293.580, 228.590], ["M9", 287.580, 216.590], ["M9", 287.580, 222.590], ["M9", 287.580, 228.590], ["M9", 371.580, 216.590], ["M9", 371.580, 222.590], ["M9", 371.580, 228.590], ["M9", 365.580, 216.590], ["M9", 365.580, 222.590], ["M9", 365.580, 228.590], ["M9", 359.580, 216.590], ["M9", 359.580, 222.590], ["M9", 359.580, 228.590], ["M9", 443.580, 216.590], ["M9", 443.580, 222.590], ["M9", 443.580, 228.590], ["M9", 437.580, 216.590], ["M9", 437.580, 222.590], ["M9", 437.580, 228.590], ["M9", 431.580, 216.590], ["M9", 431.580, 222.590], ["M9", 431.580, 228.590], ["M9", 53.580, 251.950], ["M9", 53.580, 257.950], ["M9", 53.580, 263.950], ["M9", 47.580, 251.950], ["M9", 47.580, 257.950], ["M9", 47.580, 263.950], ["M9", 41.580, 251.950], ["M9", 41.580, 257.950], ["M9", 41.580, 263.950], ["M9", 125.580, 251.950], ["M9", 125.580, 257.950], ["M9", 125.580, 263.950], ["M9", 119.580, 251.950], ["M9", 119.580, 257.950], ["M9", 119.580, 263.950], ["M9", 113.580, 251.950], ["M9", 113.580, 257.950], ["M9", 113.580, 263.950], ["M9", 191.580, 251.950], ["M9", 191.580, 257.950], ["M9", 191.580, 263.950], ["M9", 185.580, 251.950], ["M9", 185.580, 257.950], ["M9", 185.580, 263.950], ["M9", 263.580, 251.950], ["M9", 263.580, 257.950], ["M9", 263.580, 263.950], ["M9", 257.580, 251.950], ["M9", 257.580, 257.950], ["M9", 257.580, 263.950], ["M9", 251.580, 251.950], ["M9", 251.580, 257.950], ["M9", 251.580, 263.950], ["M9", 335.580, 251.950], ["M9", 335.580, 257.950], ["M9", 335.580, 263.950], ["M9", 329.580, 251.950], ["M9", 329.580, 257.950], ["M9", 329.580, 263.950], ["M9", 323.580, 251.950], ["M9", 323.580, 257.950], ["M9", 323.580, 263.950], ["M9", 407.580, 251.950], ["M9", 407.580, 257.950], ["M9", 407.580, 263.950], ["M9", 401.580, 251.950], ["M9", 401.580, 257.950], ["M9", 401.580, 263.950], ["M9", 395.580, 251.950], ["M9", 395.580, 257.950], ["M9", 395.580, 263.950]]
sources.VSS = [["M9", 50.580, 4.430], ["M9", 50.580, 10.430], ["M9", 50.580, 16.430], ["M9", 44.580, 4.430], ["M9", 44.580, 10.430], ["M9", 44.580, 16.430], ["M9", 122.580, 4.430], ["M9", 122.580, 10.430], ["M9", 122.580, 16.430], ["M9", 116.580, 4.430], ["M9", 116.580, 10.430], ["M9", 116.580, 16.430], ["M9", 110.580, 4.430], ["M9", 110.580, 10.430], ["M9", 110.580, 16.430], ["M9", 194.580, 4.430], ["M9", 194.580, 10.430], ["M9", 194.580, 16.430], ["M9", 188.580, 4.430], ["M9", 188.580, 10.430], ["M9", 188.580, 16.430], ["M9", 182.580, 4.430], ["M9", 182.580, 10.430], ["M9", 182.580, 16.430], ["M9", 266.580, 4.430], ["M9", 266.580, 10.430], ["M9", 266.580, 16.430], ["M9", 260.580, 4.430], ["M9", 260.580, 10.430], ["M9", 260.580, 16.430], ["M9", 254.580, 4.430], ["M9", 254.580, 10.430], ["M9", 254.580, 16.430], ["M9", 332.580, 4.430], ["M9", 332.580, 10.430], ["M9", 332.580, 16.430], ["M9", 326.580, 4.430], ["M9", 326.580, 10.430], ["M9", 326.580, 16.430], ["M9", 404.580, 4.430], ["M9", 404.580, 10.430], ["M9", 404.580, 16.430], ["M9", 398.580, 4.430], ["M9", 398.580, 10.430], ["M9", 398.580, 16.430], ["M9", 14.580, 39.790], ["M9", 14.580, 45.790], ["M9", 14.580, 51.790], ["M9", 8.580, 39.790], ["M9", 8.580, 45.790], ["M9", 8.580, 51.790], ["M9", 86.580, 39.790], ["M9", 86.580, 45.790], ["M9", 86.580, 51.790], ["M9", 80.580, 39.790], ["M9", 80.580, 45.790], ["M9", 80.580, 51.790], ["M9", 74.580, 39.790], ["M9", 74.580, 45.790], ["M9", 74.580, 51.790], ["M9", 158.580, 39.790], ["M9", 158.580, 45.790], ["M9", 158.580, 51.790], ["M9", 152.580, 39.790], ["M9", 152.580, 45.790], ["M9", 152.580, 51.790], ["M9", 146.580, 39.790], ["M9", 146.580, 45.790], ["M9", 146.580, 51.790], ["M9", 230.580, 39.790], ["M9", 230.580, 45.790], ["M9", 230.580, 51.790], ["M9", 224.580, 39.790], ["M9", 224.580, 45.790], ["M9", 224.580, 51.790], ["M9", 218.580, 39.790], ["M9", 218.580, 45.790], ["M9", 218.580, 51.790], ["M9", 302.580, 39.790], ["M9", 302.580, 45.790], ["M9", 302.580, 51.790], ["M9", 296.580, 39.790], ["M9", 296.580, 45.790], ["M9", 296.580, 51.790], ["M9", 290.580, 39.790], ["M9", 290.580, 45.790], ["M9", 290.580, 51.790], ["M9", 368.580, 39.790], ["M9", 368.580, 45.790], ["M9", 368.580, 51.790], ["M9", 362.580, 39.790], ["M9", 362.580, 45.790], ["M9", 362.580, 51.790], ["M9", 440.580, 39.790], ["M9", 440.580, 45.790], ["M9", 440.580, 51.790], ["M9", 434.580, 39.790], ["M9", 434.580, 45.790], ["M9", 434.580, 51.790], ["M9", 428.580, 39.790], ["M9", 428.580, 45.790], ["M9", 428.580, 51.790], ["M9", 50.580, 75.150], ["M9", 50.580, 81.150], ["M9", 50.580, 87.150], ["M9", 44.580, 75.150], ["M9", 44.580, 81.150], ["M9", 44.580, 87.150], ["M9", 122.580, 75.150], ["M9", 122.580, 81.150], ["M9", 122.580, 87.150], ["M9", 116.580, 75.150], ["M9", 116.580, 81.150], ["M9", 116.580, 87.150], ["M9", 110.580, 75.150], ["M9", 110.580, 81.150], ["M9", 110.580, 87.150], ["M9", 194.580, 75.150], ["M9", 194.580, 81.150], ["M9", 194.580, 87.150], ["M9", 188.580, 75.150], ["M9", 188.580, 81.150], ["M9", 188.580, 87.150], ["M9", 182.580, 75.150], ["M9", 182.580, 81.150], ["M9", 182.580, 87.150], ["M9", 266.580, 75.150], ["M9", 266.580, 81.150], ["M9", 266.580, 87.150], ["M9", 260.580, 75.150], ["M9", 260.580, 81.150], ["M9", 260.580, 87.150], ["M9", 254.580, 75.150], ["M9", 254.580, 81.150], ["M9", 254.580, 87.150], ["M9", 332.580, 75.150], ["M9", 332.580, 81.150], ["M9", 332.580, 87.150], ["M9", 326.580, 75.150], ["M9", 326.580, 81.150], ["M9", 326.580, 87.150], ["M9", 404.580, 75.150], ["M9", 404.580, 81.150], ["M9", 404.580, 87.150], ["M9", 398.580, 75.150], ["M9", 398.580, 81.150], ["M9", 398.580, 87.150], ["M9", 14.580, 110.510], ["M9", 14.580, 116.510], ["M9", 14.580, 122.510], ["M9", 8.580, 110.510], ["M9", 8.580, 116.510], ["M9", 8.580, 122.510], ["M9", 86.580, 110.510], ["M9", 86.580, 116.510], ["M9", 86.580, 122.510], ["M9", 80.580, 110.510], ["M9", 80.580, 116.510], ["M9", 80.580, 122.510], ["M9", 74.580, 110.510], ["M9", 74.580, 116.510], ["M9", 74.580, 122.510], ["M9", 158.580, 110.510], ["M9", 158.580, 116.510], ["M9", 158.580, 122.510], ["M9", 152.580, 110.510], ["M9", 152.580, 116.510], ["M9", 152.580, 122.510], ["M9", 146.580, 110.510], ["M9", 146.580, 116.510], ["M9", 146.580, 122.510], ["M9", 230.580, 110.510], ["M9", 230.580, 116.510], ["M9", 230.580, 122.510], ["M9", 224.580, 110.510], ["M9", 224.580, 116.510], ["M9", 224.580, 122.510], ["M9", 218.580, 110.510], ["M9", 218.580, 116.510], ["M9", 218.580, 122.510], ["M9", 302.580, 110.510], ["M9", 302.580, 116.510], ["M9", 302.580, 122.510], ["M9", 296.580, 110.510], ["M9", 296.580, 116.510], ["M9", 296.580, 122.510], ["M9", 290.580, 110.510], ["M9", 290.580, 116.510], ["M9", 290.580, 122.510], ["M9", 368.580, 110.510], ["M9", 368.580, 116.510], ["M9", 368.580, 122.510], ["M9", 362.580, 110.510], ["M9", 362.580, 116.510], ["M9", 362.580, 122.510], ["M9", 440.580, 110.510], ["M9", 440.580, 116.510], ["M9", 440.580, 122.510], ["M9", 434.580, 110.510], ["M9", 434.580, 116.510], ["M9", 434.580, 122.510], ["M9", 428.580, 110.510], ["M9", 428.580, 116.510], ["M9", 428.580, 122.510], ["M9", 50.580, 145.870], ["M9", 50.580, 151.870], ["M9", 50.580, 157.870], ["M9", 44.580, 145.870], ["M9", 44.580, 151.870], ["M9", 44.580, 157.870], ["M9", 122.580, 145.870], ["M9", 122.580, 151.870], ["M9", 122.580, 157.870], ["M9", 116.580, 145.870], ["M9", 116.580, 151.870], ["M9", 116.580, 157.870], ["M9", 110.580, 145.870], ["M9", 110.580, 151.870], ["M9", 110.580, 157.870], ["M9", 194.580, 145.870], ["M9", 194.580, 151.870], ["M9", 194.580, 157.870], ["M9", 188.580, 145.870], ["M9", 188.580, 151.870], ["M9", 188.580, 157.870], ["M9", 182.580, 145.870], ["M9", 182.580, 151.870], ["M9", 182.580, 157.870], ["M9", 266.580, 145.870], ["M9", 266.580, 151.870], ["M9", 266.580, 157.870], ["M9", 260.580, 145.870], ["M9", 260.580, 151.870], ["M9", 260.580, 157.870], ["M9", 254.580, 145.870], ["M9", 254.580, 151.870], ["M9", 254.580, 157.870], ["M9", 332.580, 145.870], ["M9", 332.580, 151.870], ["M9", 332.580, 157.870], ["M9", 326.580, 145.870], ["M9", 326.580, 151.870], ["M9", 326.580, 157.870], ["M9", 404.580, 145.870], ["M9", 404.580, 151.870], ["M9", 404.580, 157.870], ["M9", 398.580, 145.870], ["M9", 398.580, 151.870], ["M9", 398.580, 157.870], ["M9", 14.580, 181.230], ["M9", 14.580, 187.230], ["M9", 14.580, 193.230], ["M9", 8.580, 181.230], ["M9", 8.580, 187.230], ["M9", 8.580, 193.230], ["M9", 86.580, 181.230], ["M9", 86.580, 187.230], ["M9", 86.580, 193.230], ["M9", 80.580, 181.230], ["M9", 80.580, 187.230], ["M9", 80.580, 193.230], ["M9", 74.580, 181.230], ["M9", 74.580, 187.230], ["M9", 74.580, 193.230], ["M9", 158.580, 181.230], ["M9", 158.580, 187.230], ["M9", 158.580, 193.230], ["M9", 152.580, 181.230], ["M9", 152.580, 187.230], ["M9", 152.580, 193.230], ["M9", 146.580, 181.230], ["M9", 146.580, 187.230], ["M9", 146.580, 193.230], ["M9", 230.580, 181.230], ["M9", 230.580, 187.230], ["M9", 230.580, 193.230], ["M9", 224.580, 181.230], ["M9", 224.580, 187.230], ["M9", 224.580, 193.230], ["M9", 218.580, 181.230], ["M9", 218.580, 187.230], ["M9", 218.580, 193.230], ["M9", 302.580, 181.230], ["M9", 302.580, 187.230], ["M9", 302.580, 193.230], ["M9", 296.580, 181.230], ["M9", 296.580, 187.230], ["M9", 296.580, 193.230], ["M9", 290.580, 181.230], ["M9", 290.580, 187.230], ["M9", 290.580, 193.230], ["M9", 368.580, 181.230], ["M9", 368.580, 187.230], ["M9", 368.580, 193.230], ["M9", 362.580, 181.230], ["M9", 362.580, 187.230], ["M9", 362.580, 193.230], ["M9", 440.580, 181.230], ["M9", 440.580, 187.230], ["M9", 440.580, 193.230], ["M9", 434.580, 181.230], ["M9", 434.580, 187.230], ["M9", 434.580, 193.230], ["M9", 428.580, 181.230], ["M9", 428.580, 187.230], ["M9", 428.580, 193.230], ["M9", 50.580, 216.590], ["M9", 50.580, 222.590], ["M9", 50.580, 228.590], ["M9", 44.580, 216.590], ["M9", 44.580, 222.590], ["M9", 44.580, 228.590], ["M9", 122.580, 216.590], ["M9", 122.580, 222.590], ["M9", 122.580, 228.590], ["M9", 116.580, 216.590], ["M9", 116.580, 222.590], ["M9", 116.580, 228.590], ["M9", 110.580, 216.590], ["M9", 110.580, 222.590], ["M9", 110.580, 228.590], ["M9", 194.580, 216.590], ["M9", 194.580, 222.590], ["M9", 194.580, 228.590], ["M9", 188.580, 216.590], ["M9", 188.580, 222.590], ["M9", 188.580, 228.590], ["M9", 182.580, 216.590], ["M9", 182.580, 222.590], ["M9", 182.580, 228.590], ["M9", 266.580, 216.590], ["M9", 266.580, 222.590], ["M9", 266.580, 228.590], ["M9", 260.580, 216.590], ["M9", 260.580, 222.590], ["M9", 260.580, 228.590], ["M9", 254.580, 216.590], ["M9", 254.580, 222.590], ["M9", 254.580, 228.590], ["M9", 332.580, 216.590], ["M9", 332.580, 222.590], ["M9", 332.580, 228.590], ["M9", 326.580, 216.590], ["M9", 326.580, 222.590], ["M9", 326.580, 228.590], ["M9", 404.580, 216.590], ["M9", 404.580, 222.590], ["M9", 404.580, 228.590], ["M9", 398.580, 216.590], ["M9", 398.580, 222.590], ["M9", 398.580, 228.590], ["M9", 14.580, 251.950], ["M9", 14.580, 257.950], ["M9", 14.580, 263.950], ["M9", 8.580, 251.950], ["M9", 8.580, 257.950], ["M9", 8.580, 263.950], ["M9", 86.580, 251.950], ["M9", 86.580, 257.950], ["M9", 86.580, 263.950], ["M9", 80.580, 251.950], ["M9", 80.580, 257.950], ["M9", 80.580, 263.950], ["M9", 74.580, 251.950], ["M9", 74.580, 257.950], ["M9", 74.580, 263.950], ["M9", 158.580, 251.950], ["M9", 158.580, 257.950], ["M9", 158.580, 263.950], ["M9", 152.580, 251.950], ["M9", 152.580, 257.950], ["M9", 152.580, 263.950], ["M9", 146.580, 251.950], ["M9", 146.580, 257.950], ["M9", 146.580, 263.950], ["M9", 230.580, 251.950], ["M9", 230.580, 257.950], ["M9", 230.580, 263.950], ["M9", 224.580, 251.950], ["M9", 224.580, 257.950], ["M9", 224.580, 263.950], ["M9", 218.580, 251.950], ["M9", 218.580, 257.950], ["M9", 218.580, 263.950], ["M9", 302.580, 251.950], ["M9", 302.580, 257.950], ["M9", 302.580, 263.950], ["M9", 296.580, 251.950], ["M9", 296.580, 257.950], ["M9", 296.580, 263.950], ["M9", 290.580, 251.950], ["M9", 290.580, 257.950], ["M9", 290.580, 263.950], ["M9", 368.580, 251.950], ["M9", 368.580, 257.950], ["M9", 368.580, 263.950], ["M9", 362.580, 251.950], ["M9", 362.580, 257.950], ["M9", 362.580, 263.950], ["M9", 440.580, 251.950], ["M9", 440.580, 257.950], ["M9", 440.580, 263.950], ["M9", 434.580, 251.950], ["M9", 434.580, 257.950], ["M9", 434.580, 263.950], ["M9", 428.580, 251.950], ["M9", 428.580, 257.950], ["M9", 428.580, 263.950]]
