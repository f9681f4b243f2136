# bump feed points of spc_top on M9, written by flow/spc_top/grid.tcl
# (build/spc_top/power_sources.toml) and copied here by make top-sources
[power]
sources.VDD = [["M9", 17.580, 9.830], ["M9", 17.580, 15.830], ["M9", 17.580, 21.830], ["M9", 11.580, 9.830], ["M9", 11.580, 15.830], ["M9", 11.580, 21.830], ["M9", 5.580, 9.830], ["M9", 5.580, 15.830], ["M9", 5.580, 21.830], ["M9", 89.580, 9.830], ["M9", 89.580, 15.830], ["M9", 89.580, 21.830], ["M9", 83.580, 9.830], ["M9", 83.580, 15.830], ["M9", 83.580, 21.830], ["M9", 77.580, 9.830], ["M9", 77.580, 15.830], ["M9", 77.580, 21.830], ["M9", 155.580, 9.830], ["M9", 155.580, 15.830], ["M9", 155.580, 21.830], ["M9", 149.580, 9.830], ["M9", 149.580, 15.830], ["M9", 149.580, 21.830], ["M9", 227.580, 9.830], ["M9", 227.580, 15.830], ["M9", 227.580, 21.830], ["M9", 221.580, 9.830], ["M9", 221.580, 15.830], ["M9", 221.580, 21.830], ["M9", 299.580, 9.830], ["M9", 299.580, 15.830], ["M9", 299.580, 21.830], ["M9", 293.580, 9.830], ["M9", 293.580, 15.830], ["M9", 293.580, 21.830], ["M9", 287.580, 9.830], ["M9", 287.580, 15.830], ["M9", 287.580, 21.830], ["M9", 371.580, 9.830], ["M9", 371.580, 15.830], ["M9", 371.580, 21.830], ["M9", 365.580, 9.830], ["M9", 365.580, 15.830], ["M9", 365.580, 21.830], ["M9", 359.580, 9.830], ["M9", 359.580, 15.830], ["M9", 359.580, 21.830], ["M9", 443.580, 9.830], ["M9", 443.580, 15.830], ["M9", 443.580, 21.830], ["M9", 437.580, 9.830], ["M9", 437.580, 15.830], ["M9", 437.580, 21.830], ["M9", 431.580, 9.830], ["M9", 431.580, 15.830], ["M9", 431.580, 21.830], ["M9", 53.580, 45.190], ["M9", 53.580, 51.190], ["M9", 53.580, 57.190], ["M9", 47.580, 45.190], ["M9", 47.580, 51.190], ["M9", 47.580, 57.190], ["M9", 41.580, 45.190], ["M9", 41.580, 51.190], ["M9", 41.580, 57.190], ["M9", 125.580, 45.190], ["M9", 125.580, 51.190], ["M9", 125.580, 57.190], ["M9", 119.580, 45.190], ["M9", 119.580, 51.190], ["M9", 119.580, 57.190], ["M9", 113.580, 45.190], ["M9", 113.580, 51.190], ["M9", 113.580, 57.190], ["M9", 191.580, 45.190], ["M9", 191.580, 51.190], ["M9", 191.580, 57.190], ["M9", 185.580, 45.190], ["M9", 185.580, 51.190], ["M9", 185.580, 57.190], ["M9", 263.580, 45.190], ["M9", 263.580, 51.190], ["M9", 263.580, 57.190], ["M9", 257.580, 45.190], ["M9", 257.580, 51.190], ["M9", 257.580, 57.190], ["M9", 251.580, 45.190], ["M9", 251.580, 51.190], ["M9", 251.580, 57.190], ["M9", 335.580, 45.190], ["M9", 335.580, 51.190], ["M9", 335.580, 57.190], ["M9", 329.580, 45.190], ["M9", 329.580, 51.190], ["M9", 329.580, 57.190], ["M9", 323.580, 45.190], ["M9", 323.580, 51.190], ["M9", 323.580, 57.190], ["M9", 407.580, 45.190], ["M9", 407.580, 51.190], ["M9", 407.580, 57.190], ["M9", 401.580, 45.190], ["M9", 401.580, 51.190], ["M9", 401.580, 57.190], ["M9", 395.580, 45.190], ["M9", 395.580, 51.190], ["M9", 395.580, 57.190], ["M9", 17.580, 80.550], ["M9", 17.580, 86.550], ["M9", 17.580, 92.550], ["M9", 11.580, 80.550], ["M9", 11.580, 86.550], ["M9", 11.580, 92.550], ["M9", 5.580, 80.550], ["M9", 5.580, 86.550], ["M9", 5.580, 92.550], ["M9", 89.580, 80.550], ["M9", 89.580, 86.550], ["M9", 89.580, 92.550], ["M9", 83.580, 80.550], ["M9", 83.580, 86.550], ["M9", 83.580, 92.550], ["M9", 77.580, 80.550], ["M9", 77.580, 86.550], ["M9", 77.580, 92.550], ["M9", 155.580, 80.550], ["M9", 155.580, 86.550], ["M9", 155.580, 92.550], ["M9", 149.580, 80.550], ["M9", 149.580, 86.550], ["M9", 149.580, 92.550], ["M9", 227.580, 80.550], ["M9", 227.580, 86.550], ["M9", 227.580, 92.550], ["M9", 221.580, 80.550], ["M9", 221.580, 86.550], ["M9", 221.580, 92.550], ["M9", 299.580, 80.550], ["M9", 299.580, 86.550], ["M9", 299.580, 92.550], ["M9", 293.580, 80.550], ["M9", 293.580, 86.550], ["M9", 293.580, 92.550], ["M9", 287.580, 80.550], ["M9", 287.580, 86.550], ["M9", 287.580, 92.550], ["M9", 371.580, 80.550], ["M9", 371.580, 86.550], ["M9", 371.580, 92.550], ["M9", 365.580, 80.550], ["M9", 365.580, 86.550], ["M9", 365.580, 92.550], ["M9", 359.580, 80.550], ["M9", 359.580, 86.550], ["M9", 359.580, 92.550], ["M9", 443.580, 80.550], ["M9", 443.580, 86.550], ["M9", 443.580, 92.550], ["M9", 437.580, 80.550], ["M9", 437.580, 86.550], ["M9", 437.580, 92.550], ["M9", 431.580, 80.550], ["M9", 431.580, 86.550], ["M9", 431.580, 92.550], ["M9", 53.580, 115.910], ["M9", 53.580, 121.910], ["M9", 53.580, 127.910], ["M9", 47.580, 115.910], ["M9", 47.580, 121.910], ["M9", 47.580, 127.910], ["M9", 41.580, 115.910], ["M9", 41.580, 121.910], ["M9", 41.580, 127.910], ["M9", 125.580, 115.910], ["M9", 125.580, 121.910], ["M9", 125.580, 127.910], ["M9", 119.580, 115.910], ["M9", 119.580, 121.910], ["M9", 119.580, 127.910], ["M9", 113.580, 115.910], ["M9", 113.580, 121.910], ["M9", 113.580, 127.910], ["M9", 191.580, 115.910], ["M9", 191.580, 121.910], ["M9", 191.580, 127.910], ["M9", 185.580, 115.910], ["M9", 185.580, 121.910], ["M9", 185.580, 127.910], ["M9", 263.580, 115.910], ["M9", 263.580, 121.910], ["M9", 263.580, 127.910], ["M9", 257.580, 115.910], ["M9", 257.580, 121.910], ["M9", 257.580, 127.910], ["M9", 251.580, 115.910], ["M9", 251.580, 121.910], ["M9", 251.580, 127.910], ["M9", 335.580, 115.910], ["M9", 335.580, 121.910], ["M9", 335.580, 127.910], ["M9", 329.580, 115.910], ["M9", 329.580, 121.910], ["M9", 329.580, 127.910], ["M9", 323.580, 115.910], ["M9", 323.580, 121.910], ["M9", 323.580, 127.910], ["M9", 407.580, 115.910], ["M9", 407.580, 121.910], ["M9", 407.580, 127.910], ["M9", 401.580, 115.910], ["M9", 401.580, 121.910], ["M9", 401.580, 127.910], ["M9", 395.580, 115.910], ["M9", 395.580, 121.910], ["M9", 395.580, 127.910], ["M9", 17.580, 151.270], ["M9", 17.580, 157.270], ["M9", 17.580, 163.270], ["M9", 11.580, 151.270], ["M9", 11.580, 157.270], ["M9", 11.580, 163.270], ["M9", 5.580, 151.270], ["M9", 5.580, 157.270], ["M9", 5.580, 163.270], ["M9", 89.580, 151.270], ["M9", 89.580, 157.270], ["M9", 89.580, 163.270], ["M9", 83.580, 151.270], ["M9", 83.580, 157.270], ["M9", 83.580, 163.270], ["M9", 77.580, 151.270], ["M9", 77.580, 157.270], ["M9", 77.580, 163.270], ["M9", 155.580, 151.270], ["M9", 155.580, 157.270], ["M9", 155.580, 163.270], ["M9", 149.580, 151.270], ["M9", 149.580, 157.270], ["M9", 149.580, 163.270], ["M9", 227.580, 151.270], ["M9", 227.580, 157.270], ["M9", 227.580, 163.270], ["M9", 221.580, 151.270], ["M9", 221.580, 157.270], ["M9", 221.580, 163.270], ["M9", 299.580, 151.270], ["M9", 299.580, 157.270], ["M9", 299.580, 163.270], ["M9", 293.580, 151.270], ["M9", 293.580, 157.270], ["M9", 293.580, 163.270], ["M9", 287.580, 151.270], ["M9", 287.580, 157.270], ["M9", 287.580, 163.270], ["M9", 371.580, 151.270], ["M9", 371.580, 157.270], ["M9", 371.580, 163.270], ["M9", 365.580, 151.270], ["M9", 365.580, 157.270], ["M9", 365.580, 163.270], ["M9", 359.580, 151.270], ["M9", 359.580, 157.270], ["M9", 359.580, 163.270], ["M9", 443.580, 151.270], ["M9", 443.580, 157.270], ["M9", 443.580, 163.270], ["M9", 437.580, 151.270], ["M9", 437.580, 157.270], ["M9", 437.580, 163.270], ["M9", 431.580, 151.270], ["M9", 431.580, 157.270], ["M9", 431.580, 163.270], ["M9", 53.580, 186.630], ["M9", 53.580, 192.630], ["M9", 53.580, 198.630], ["M9", 47.580, 186.630], ["M9", 47.580, 192.630], ["M9", 47.580, 198.630], ["M9", 41.580, 186.630], ["M9", 41.580, 192.630], ["M9", 41.580, 198.630], ["M9", 125.580, 186.630], ["M9", 125.580, 192.630], ["M9", 125.580, 198.630], ["M9", 119.580, 186.630], ["M9", 119.580, 192.630], ["M9", 119.580, 198.630], ["M9", 113.580, 186.630], ["M9", 113.580, 192.630], ["M9", 113.580, 198.630], ["M9", 191.580, 186.630], ["M9", 191.580, 192.630], ["M9", 191.580, 198.630], ["M9", 185.580, 186.630], ["M9", 185.580, 192.630], ["M9", 185.580, 198.630], ["M9", 263.580, 186.630], ["M9", 263.580, 192.630], ["M9", 263.580, 198.630], ["M9", 257.580, 186.630], ["M9", 257.580, 192.630], ["M9", 257.580, 198.630], ["M9", 251.580, 186.630], ["M9", 251.580, 192.630], ["M9", 251.580, 198.630], ["M9", 335.580, 186.630], ["M9", 335.580, 192.630], ["M9", 335.580, 198.630], ["M9", 329.580, 186.630], ["M9", 329.580, 192.630], ["M9", 329.580, 198.630], ["M9", 323.580, 186.630], ["M9", 323.580, 192.630], ["M9", 323.580, 198.630], ["M9", 407.580, 186.630], ["M9", 407.580, 192.630], ["M9", 407.580, 198.630], ["M9", 401.580, 186.630], ["M9", 401.580, 192.630], ["M9", 401.580, 198.630], ["M9", 395.580, 186.630], ["M9", 395.580, 192.630], ["M9", 395.580, 198.630], ["M9", 17.580, 221.990], ["M9", 17.580, 227.990], ["M9", 17.580, 233.990], ["M9", 11.580, 221.990], ["M9", 11.580, 227.990], ["M9", 11.580, 233.990], ["M9", 5.580, 221.990], ["M9", 5.580, 227.990], ["M9", 5.580, 233.990], ["M9", 89.580, 221.990], ["M9", 89.580, 227.990], ["M9", 89.580, 233.990], ["M9", 83.580, 221.990], ["M9", 83.580, 227.990], ["M9", 83.580, 233.990], ["M9", 77.580, 221.990], ["M9", 77.580, 227.990], ["M9", 77.580, 233.990], ["M9", 155.580, 221.990], ["M9", 155.580, 227.990], ["M9", 155.580, 233.990], ["M9", 149.580, 221.990], ["M9", 149.580, 227.990], ["M9", 149.580, 233.990], ["M9", 227.580, 221.990], ["M9", 227.580, 227.990], ["M9", 227.580, 233.990], ["M9", 221.580, 221.990], ["M9", 221.580, 227.990], ["M9", 221.580, 233.990], ["M9", 299.580, 221.990], ["M9", 299.580, 227.990], ["M9", 299.580, 233.990], ["M9", 293.580, 221.990], ["M9", 293.580, 227.990], ["M9", 293.580, 233.990], ["M9", 287.580, 221.990], ["M9", 287.580, 227.990], ["M9", 287.580, 233.990], ["M9", 371.580, 221.990], ["M9", 371.580, 227.990], ["M9", 371.580, 233.990], ["M9", 365.580, 221.990], ["M9", 365.580, 227.990], ["M9", 365.580, 233.990], ["M9", 359.580, 221.990], ["M9", 359.580, 227.990], ["M9", 359.580, 233.990], ["M9", 443.580, 221.990], ["M9", 443.580, 227.990], ["M9", 443.580, 233.990], ["M9", 437.580, 221.990], ["M9", 437.580, 227.990], ["M9", 437.580, 233.990], ["M9", 431.580, 221.990], ["M9", 431.580, 227.990], ["M9", 431.580, 233.990], ["M9", 53.580, 257.350], ["M9", 53.580, 263.350], ["M9", 53.580, 269.350], ["M9", 47.580, 257.350], ["M9", 47.580, 263.350], ["M9", 47.580, 269.350], ["M9", 41.580, 257.350], ["M9", 41.580, 263.350], ["M9", 41.580, 269.350], ["M9", 125.580, 257.350], ["M9", 125.580, 263.350], ["M9", 125.580, 269.350], ["M9", 119.580, 257.350], ["M9", 119.580, 263.350], ["M9", 119.580, 269.350], ["M9", 113.580, 257.350], ["M9", 113.580, 263.350], ["M9", 113.580, 269.350], ["M9", 191.580, 257.350], ["M9", 191.580, 263.350], ["M9", 191.580, 269.350], ["M9", 185.580, 257.350], ["M9", 185.580, 263.350], ["M9", 185.580, 269.350], ["M9", 263.580, 257.350], ["M9", 263.580, 263.350], ["M9", 263.580, 269.350], ["M9", 257.580, 257.350], ["M9", 257.580, 263.350], ["M9", 257.580, 269.350], ["M9", 251.580, 257.350], ["M9", 251.580, 263.350], ["M9", 251.580, 269.350], ["M9", 335.580, 257.350], ["M9", 335.580, 263.350], ["M9", 335.580, 269.350], ["M9", 329.580, 257.350], ["M9", 329.580, 263.350], ["M9", 329.580, 269.350], ["M9", 323.580, 257.350], ["M9", 323.580, 263.350], ["M9", 323.580, 269.350], ["M9", 407.580, 257.350], ["M9", 407.580, 263.350], ["M9", 407.580, 269.350], ["M9", 401.580, 257.350], ["M9", 401.580, 263.350], ["M9", 401.580, 269.350], ["M9", 395.580, 257.350], ["M9", 395.580, 263.350], ["M9", 395.580, 269.350]]
sources.VSS = [["M9", 50.580, 9.830], ["M9", 50.580, 15.830], ["M9", 50.580, 21.830], ["M9", 44.580, 9.830], ["M9", 44.580, 15.830], ["M9", 44.580, 21.830], ["M9", 122.580, 9.830], ["M9", 122.580, 15.830], ["M9", 122.580, 21.830], ["M9", 116.580, 9.830], ["M9", 116.580, 15.830], ["M9", 116.580, 21.830], ["M9", 110.580, 9.830], ["M9", 110.580, 15.830], ["M9", 110.580, 21.830], ["M9", 194.580, 9.830], ["M9", 194.580, 15.830], ["M9", 194.580, 21.830], ["M9", 188.580, 9.830], ["M9", 188.580, 15.830], ["M9", 188.580, 21.830], ["M9", 182.580, 9.830], ["M9", 182.580, 15.830], ["M9", 182.580, 21.830], ["M9", 266.580, 9.830], ["M9", 266.580, 15.830], ["M9", 266.580, 21.830], ["M9", 260.580, 9.830], ["M9", 260.580, 15.830], ["M9", 260.580, 21.830], ["M9", 254.580, 9.830], ["M9", 254.580, 15.830], ["M9", 254.580, 21.830], ["M9", 332.580, 9.830], ["M9", 332.580, 15.830], ["M9", 332.580, 21.830], ["M9", 326.580, 9.830], ["M9", 326.580, 15.830], ["M9", 326.580, 21.830], ["M9", 404.580, 9.830], ["M9", 404.580, 15.830], ["M9", 404.580, 21.830], ["M9", 398.580, 9.830], ["M9", 398.580, 15.830], ["M9", 398.580, 21.830], ["M9", 14.580, 45.190], ["M9", 14.580, 51.190], ["M9", 14.580, 57.190], ["M9", 8.580, 45.190], ["M9", 8.580, 51.190], ["M9", 8.580, 57.190], ["M9", 86.580, 45.190], ["M9", 86.580, 51.190], ["M9", 86.580, 57.190], ["M9", 80.580, 45.190], ["M9", 80.580, 51.190], ["M9", 80.580, 57.190], ["M9", 74.580, 45.190], ["M9", 74.580, 51.190], ["M9", 74.580, 57.190], ["M9", 158.580, 45.190], ["M9", 158.580, 51.190], ["M9", 158.580, 57.190], ["M9", 152.580, 45.190], ["M9", 152.580, 51.190], ["M9", 152.580, 57.190], ["M9", 146.580, 45.190], ["M9", 146.580, 51.190], ["M9", 146.580, 57.190], ["M9", 230.580, 45.190], ["M9", 230.580, 51.190], ["M9", 230.580, 57.190], ["M9", 224.580, 45.190], ["M9", 224.580, 51.190], ["M9", 224.580, 57.190], ["M9", 218.580, 45.190], ["M9", 218.580, 51.190], ["M9", 218.580, 57.190], ["M9", 302.580, 45.190], ["M9", 302.580, 51.190], ["M9", 302.580, 57.190], ["M9", 296.580, 45.190], ["M9", 296.580, 51.190], ["M9", 296.580, 57.190], ["M9", 290.580, 45.190], ["M9", 290.580, 51.190], ["M9", 290.580, 57.190], ["M9", 368.580, 45.190], ["M9", 368.580, 51.190], ["M9", 368.580, 57.190], ["M9", 362.580, 45.190], ["M9", 362.580, 51.190], ["M9", 362.580, 57.190], ["M9", 440.580, 45.190], ["M9", 440.580, 51.190], ["M9", 440.580, 57.190], ["M9", 434.580, 45.190], ["M9", 434.580, 51.190], ["M9", 434.580, 57.190], ["M9", 428.580, 45.190], ["M9", 428.580, 51.190], ["M9", 428.580, 57.190], ["M9", 50.580, 80.550], ["M9", 50.580, 86.550], ["M9", 50.580, 92.550], ["M9", 44.580, 80.550], ["M9", 44.580, 86.550], ["M9", 44.580, 92.550], ["M9", 122.580, 80.550], ["M9", 122.580, 86.550], ["M9", 122.580, 92.550], ["M9", 116.580, 80.550], ["M9", 116.580, 86.550], ["M9", 116.580, 92.550], ["M9", 110.580, 80.550], ["M9", 110.580, 86.550], ["M9", 110.580, 92.550], ["M9", 194.580, 80.550], ["M9", 194.580, 86.550], ["M9", 194.580, 92.550], ["M9", 188.580, 80.550], ["M9", 188.580, 86.550], ["M9", 188.580, 92.550], ["M9", 182.580, 80.550], ["M9", 182.580, 86.550], ["M9", 182.580, 92.550], ["M9", 266.580, 80.550], ["M9", 266.580, 86.550], ["M9", 266.580, 92.550], ["M9", 260.580, 80.550], ["M9", 260.580, 86.550], ["M9", 260.580, 92.550], ["M9", 254.580, 80.550], ["M9", 254.580, 86.550], ["M9", 254.580, 92.550], ["M9", 332.580, 80.550], ["M9", 332.580, 86.550], ["M9", 332.580, 92.550], ["M9", 326.580, 80.550], ["M9", 326.580, 86.550], ["M9", 326.580, 92.550], ["M9", 404.580, 80.550], ["M9", 404.580, 86.550], ["M9", 404.580, 92.550], ["M9", 398.580, 80.550], ["M9", 398.580, 86.550], ["M9", 398.580, 92.550], ["M9", 14.580, 115.910], ["M9", 14.580, 121.910], ["M9", 14.580, 127.910], ["M9", 8.580, 115.910], ["M9", 8.580, 121.910], ["M9", 8.580, 127.910], ["M9", 86.580, 115.910], ["M9", 86.580, 121.910], ["M9", 86.580, 127.910], ["M9", 80.580, 115.910], ["M9", 80.580, 121.910], ["M9", 80.580, 127.910], ["M9", 74.580, 115.910], ["M9", 74.580, 121.910], ["M9", 74.580, 127.910], ["M9", 158.580, 115.910], ["M9", 158.580, 121.910], ["M9", 158.580, 127.910], ["M9", 152.580, 115.910], ["M9", 152.580, 121.910], ["M9", 152.580, 127.910], ["M9", 146.580, 115.910], ["M9", 146.580, 121.910], ["M9", 146.580, 127.910], ["M9", 230.580, 115.910], ["M9", 230.580, 121.910], ["M9", 230.580, 127.910], ["M9", 224.580, 115.910], ["M9", 224.580, 121.910], ["M9", 224.580, 127.910], ["M9", 218.580, 115.910], ["M9", 218.580, 121.910], ["M9", 218.580, 127.910], ["M9", 302.580, 115.910], ["M9", 302.580, 121.910], ["M9", 302.580, 127.910], ["M9", 296.580, 115.910], ["M9", 296.580, 121.910], ["M9", 296.580, 127.910], ["M9", 290.580, 115.910], ["M9", 290.580, 121.910], ["M9", 290.580, 127.910], ["M9", 368.580, 115.910], ["M9", 368.580, 121.910], ["M9", 368.580, 127.910], ["M9", 362.580, 115.910], ["M9", 362.580, 121.910], ["M9", 362.580, 127.910], ["M9", 440.580, 115.910], ["M9", 440.580, 121.910], ["M9", 440.580, 127.910], ["M9", 434.580, 115.910], ["M9", 434.580, 121.910], ["M9", 434.580, 127.910], ["M9", 428.580, 115.910], ["M9", 428.580, 121.910], ["M9", 428.580, 127.910], ["M9", 50.580, 151.270], ["M9", 50.580, 157.270], ["M9", 50.580, 163.270], ["M9", 44.580, 151.270], ["M9", 44.580, 157.270], ["M9", 44.580, 163.270], ["M9", 122.580, 151.270], ["M9", 122.580, 157.270], ["M9", 122.580, 163.270], ["M9", 116.580, 151.270], ["M9", 116.580, 157.270], ["M9", 116.580, 163.270], ["M9", 110.580, 151.270], ["M9", 110.580, 157.270], ["M9", 110.580, 163.270], ["M9", 194.580, 151.270], ["M9", 194.580, 157.270], ["M9", 194.580, 163.270], ["M9", 188.580, 151.270], ["M9", 188.580, 157.270], ["M9", 188.580, 163.270], ["M9", 182.580, 151.270], ["M9", 182.580, 157.270], ["M9", 182.580, 163.270], ["M9", 266.580, 151.270], ["M9", 266.580, 157.270], ["M9", 266.580, 163.270], ["M9", 260.580, 151.270], ["M9", 260.580, 157.270], ["M9", 260.580, 163.270], ["M9", 254.580, 151.270], ["M9", 254.580, 157.270], ["M9", 254.580, 163.270], ["M9", 332.580, 151.270], ["M9", 332.580, 157.270], ["M9", 332.580, 163.270], ["M9", 326.580, 151.270], ["M9", 326.580, 157.270], ["M9", 326.580, 163.270], ["M9", 404.580, 151.270], ["M9", 404.580, 157.270], ["M9", 404.580, 163.270], ["M9", 398.580, 151.270], ["M9", 398.580, 157.270], ["M9", 398.580, 163.270], ["M9", 14.580, 186.630], ["M9", 14.580, 192.630], ["M9", 14.580, 198.630], ["M9", 8.580, 186.630], ["M9", 8.580, 192.630], ["M9", 8.580, 198.630], ["M9", 86.580, 186.630], ["M9", 86.580, 192.630], ["M9", 86.580, 198.630], ["M9", 80.580, 186.630], ["M9", 80.580, 192.630], ["M9", 80.580, 198.630], ["M9", 74.580, 186.630], ["M9", 74.580, 192.630], ["M9", 74.580, 198.630], ["M9", 158.580, 186.630], ["M9", 158.580, 192.630], ["M9", 158.580, 198.630], ["M9", 152.580, 186.630], ["M9", 152.580, 192.630], ["M9", 152.580, 198.630], ["M9", 146.580, 186.630], ["M9", 146.580, 192.630], ["M9", 146.580, 198.630], ["M9", 230.580, 186.630], ["M9", 230.580, 192.630], ["M9", 230.580, 198.630], ["M9", 224.580, 186.630], ["M9", 224.580, 192.630], ["M9", 224.580, 198.630], ["M9", 218.580, 186.630], ["M9", 218.580, 192.630], ["M9", 218.580, 198.630], ["M9", 302.580, 186.630], ["M9", 302.580, 192.630], ["M9", 302.580, 198.630], ["M9", 296.580, 186.630], ["M9", 296.580, 192.630], ["M9", 296.580, 198.630], ["M9", 290.580, 186.630], ["M9", 290.580, 192.630], ["M9", 290.580, 198.630], ["M9", 368.580, 186.630], ["M9", 368.580, 192.630], ["M9", 368.580, 198.630], ["M9", 362.580, 186.630], ["M9", 362.580, 192.630], ["M9", 362.580, 198.630], ["M9", 440.580, 186.630], ["M9", 440.580, 192.630], ["M9", 440.580, 198.630], ["M9", 434.580, 186.630], ["M9", 434.580, 192.630], ["M9", 434.580, 198.630], ["M9", 428.580, 186.630], ["M9", 428.580, 192.630], ["M9", 428.580, 198.630], ["M9", 50.580, 221.990], ["M9", 50.580, 227.990], ["M9", 50.580, 233.990], ["M9", 44.580, 221.990], ["M9", 44.580, 227.990], ["M9", 44.580, 233.990], ["M9", 122.580, 221.990], ["M9", 122.580, 227.990], ["M9", 122.580, 233.990], ["M9", 116.580, 221.990], ["M9", 116.580, 227.990], ["M9", 116.580, 233.990], ["M9", 110.580, 221.990], ["M9", 110.580, 227.990], ["M9", 110.580, 233.990], ["M9", 194.580, 221.990], ["M9", 194.580, 227.990], ["M9", 194.580, 233.990], ["M9", 188.580, 221.990], ["M9", 188.580, 227.990], ["M9", 188.580, 233.990], ["M9", 182.580, 221.990], ["M9", 182.580, 227.990], ["M9", 182.580, 233.990], ["M9", 266.580, 221.990], ["M9", 266.580, 227.990], ["M9", 266.580, 233.990], ["M9", 260.580, 221.990], ["M9", 260.580, 227.990], ["M9", 260.580, 233.990], ["M9", 254.580, 221.990], ["M9", 254.580, 227.990], ["M9", 254.580, 233.990], ["M9", 332.580, 221.990], ["M9", 332.580, 227.990], ["M9", 332.580, 233.990], ["M9", 326.580, 221.990], ["M9", 326.580, 227.990], ["M9", 326.580, 233.990], ["M9", 404.580, 221.990], ["M9", 404.580, 227.990], ["M9", 404.580, 233.990], ["M9", 398.580, 221.990], ["M9", 398.580, 227.990], ["M9", 398.580, 233.990], ["M9", 14.580, 257.350], ["M9", 14.580, 263.350], ["M9", 14.580, 269.350], ["M9", 8.580, 257.350], ["M9", 8.580, 263.350], ["M9", 8.580, 269.350], ["M9", 86.580, 257.350], ["M9", 86.580, 263.350], ["M9", 86.580, 269.350], ["M9", 80.580, 257.350], ["M9", 80.580, 263.350], ["M9", 80.580, 269.350], ["M9", 74.580, 257.350], ["M9", 74.580, 263.350], ["M9", 74.580, 269.350], ["M9", 158.580, 257.350], ["M9", 158.580, 263.350], ["M9", 158.580, 269.350], ["M9", 152.580, 257.350], ["M9", 152.580, 263.350], ["M9", 152.580, 269.350], ["M9", 146.580, 257.350], ["M9", 146.580, 263.350], ["M9", 146.580, 269.350], ["M9", 230.580, 257.350], ["M9", 230.580, 263.350], ["M9", 230.580, 269.350], ["M9", 224.580, 257.350], ["M9", 224.580, 263.350], ["M9", 224.580, 269.350], ["M9", 218.580, 257.350], ["M9", 218.580, 263.350], ["M9", 218.580, 269.350], ["M9", 302.580, 257.350], ["M9", 302.580, 263.350], ["M9", 302.580, 269.350], ["M9", 296.580, 257.350], ["M9", 296.580, 263.350], ["M9", 296.580, 269.350], ["M9", 290.580, 257.350], ["M9", 290.580, 263.350], ["M9", 290.580, 269.350], ["M9", 368.580, 257.350], ["M9", 368.580, 263.350], ["M9", 368.580, 269.350], ["M9", 362.580, 257.350], ["M9", 362.580, 263.350], ["M9", 362.580, 269.350], ["M9", 440.580, 257.350], ["M9", 440.580, 263.350], ["M9", 440.580, 269.350], ["M9", 434.580, 257.350], ["M9", 434.580, 263.350], ["M9", 434.580, 269.350], ["M9", 428.580, 257.350], ["M9", 428.580, 263.350], ["M9", 428.580, 269.350]]
