# bump feed points of spc_top on M9, written by flow/spc_top/grid.tcl
# (build/k6/spc_top/power_sources.toml) and copied here by make top-sources
[power]
sources.VDD = [["M9", 17.580, 10.770], ["M9", 17.580, 16.770], ["M9", 17.580, 22.770], ["M9", 11.580, 10.770], ["M9", 11.580, 16.770], ["M9", 11.580, 22.770], ["M9", 5.580, 10.770], ["M9", 5.580, 16.770], ["M9", 5.580, 22.770], ["M9", 89.580, 10.770], ["M9", 89.580, 16.770], ["M9", 89.580, 22.770], ["M9", 83.580, 10.770], ["M9", 83.580, 16.770], ["M9", 83.580, 22.770], ["M9", 77.580, 10.770], ["M9", 77.580, 16.770], ["M9", 77.580, 22.770], ["M9", 155.580, 10.770], ["M9", 155.580, 16.770], ["M9", 155.580, 22.770], ["M9", 149.580, 10.770], ["M9", 149.580, 16.770], ["M9", 149.580, 22.770], ["M9", 227.580, 10.770], ["M9", 227.580, 16.770], ["M9", 227.580, 22.770], ["M9", 221.580, 10.770], ["M9", 221.580, 16.770], ["M9", 221.580, 22.770], ["M9", 299.580, 10.770], ["M9", 299.580, 16.770], ["M9", 299.580, 22.770], ["M9", 293.580, 10.770], ["M9", 293.580, 16.770], ["M9", 293.580, 22.770], ["M9", 287.580, 10.770], ["M9", 287.580, 16.770], ["M9", 287.580, 22.770], ["M9", 371.580, 10.770], ["M9", 371.580, 16.770], ["M9", 371.580, 22.770], ["M9", 365.580, 10.770], ["M9", 365.580, 16.770], ["M9", 365.580, 22.770], ["M9", 359.580, 10.770], ["M9", 359.580, 16.770], ["M9", 359.580, 22.770], ["M9", 53.580, 46.130], ["M9", 53.580, 52.130], ["M9", 53.580, 58.130], ["M9", 47.580, 46.130], ["M9", 47.580, 52.130], ["M9", 47.580, 58.130], ["M9", 41.580, 46.130], ["M9", 41.580, 52.130], ["M9", 41.580, 58.130], ["M9", 125.580, 46.130], ["M9", 125.580, 52.130], ["M9", 125.580, 58.130], ["M9", 119.580, 46.130], ["M9", 119.580, 52.130], ["M9", 119.580, 58.130], ["M9", 113.580, 46.130], ["M9", 113.580, 52.130], ["M9", 113.580, 58.130], ["M9", 191.580, 46.130], ["M9", 191.580, 52.130], ["M9", 191.580, 58.130], ["M9", 185.580, 46.130], ["M9", 185.580, 52.130], ["M9", 185.580, 58.130], ["M9", 263.580, 46.130], ["M9", 263.580, 52.130], ["M9", 263.580, 58.130], ["M9", 257.580, 46.130], ["M9", 257.580, 52.130], ["M9", 257.580, 58.130], ["M9", 251.580, 46.130], ["M9", 251.580, 52.130], ["M9", 251.580, 58.130], ["M9", 335.580, 46.130], ["M9", 335.580, 52.130], ["M9", 335.580, 58.130], ["M9", 329.580, 46.130], ["M9", 329.580, 52.130], ["M9", 329.580, 58.130], ["M9", 323.580, 46.130], ["M9", 323.580, 52.130], ["M9", 323.580, 58.130], ["M9", 407.580, 46.130], ["M9", 407.580, 52.130], ["M9", 407.580, 58.130], ["M9", 401.580, 46.130], ["M9", 401.580, 52.130], ["M9", 401.580, 58.130], ["M9", 395.580, 46.130], ["M9", 395.580, 52.130], ["M9", 395.580, 58.130], ["M9", 17.580, 81.490], ["M9", 17.580, 87.490], ["M9", 17.580, 93.490], ["M9", 11.580, 81.490], ["M9", 11.580, 87.490], ["M9", 11.580, 93.490], ["M9", 5.580, 81.490], ["M9", 5.580, 87.490], ["M9", 5.580, 93.490], ["M9", 89.580, 81.490], ["M9", 89.580, 87.490], ["M9", 89.580, 93.490], ["M9", 83.580, 81.490], ["M9", 83.580, 87.490], ["M9", 83.580, 93.490], ["M9", 77.580, 81.490], ["M9", 77.580, 87.490], ["M9", 77.580, 93.490], ["M9", 155.580, 81.490], ["M9", 155.580, 87.490], ["M9", 155.580, 93.490], ["M9", 149.580, 81.490], ["M9", 149.580, 87.490], ["M9", 149.580, 93.490], ["M9", 227.580, 81.490], ["M9", 227.580, 87.490], ["M9", 227.580, 93.490], ["M9", 221.580, 81.490], ["M9", 221.580, 87.490], ["M9", 221.580, 93.490], ["M9", 299.580, 81.490], ["M9", 299.580, 87.490], ["M9", 299.580, 93.490], ["M9", 293.580, 81.490], ["M9", 293.580, 87.490], ["M9", 293.580, 93.490], ["M9", 287.580, 81.490], ["M9", 287.580, 87.490], ["M9", 287.580, 93.490], ["M9", 371.580, 81.490], ["M9", 371.580, 87.490], ["M9", 371.580, 93.490], ["M9", 365.580, 81.490], ["M9", 365.580, 87.490], ["M9", 365.580, 93.490], ["M9", 359.580, 81.490], ["M9", 359.580, 87.490], ["M9", 359.580, 93.490], ["M9", 53.580, 116.850], ["M9", 53.580, 122.850], ["M9", 53.580, 128.850], ["M9", 47.580, 116.850], ["M9", 47.580, 122.850], ["M9", 47.580, 128.850], ["M9", 41.580, 116.850], ["M9", 41.580, 122.850], ["M9", 41.580, 128.850], ["M9", 125.580, 116.850], ["M9", 125.580, 122.850], ["M9", 125.580, 128.850], ["M9", 119.580, 116.850], ["M9", 119.580, 122.850], ["M9", 119.580, 128.850], ["M9", 113.580, 116.850], ["M9", 113.580, 122.850], ["M9", 113.580, 128.850], ["M9", 191.580, 116.850], ["M9", 191.580, 122.850], ["M9", 191.580, 128.850], ["M9", 185.580, 116.850], ["M9", 185.580, 122.850], ["M9", 185.580, 128.850], ["M9", 263.580, 116.850], ["M9", 263.580, 122.850], ["M9", 263.580, 128.850], ["M9", 257.580, 116.850], ["M9", 257.580, 122.850], ["M9", 257.580, 128.850], ["M9", 251.580, 116.850], ["M9", 251.580, 122.850], ["M9", 251.580, 128.850], ["M9", 335.580, 116.850], ["M9", 335.580, 122.850], ["M9", 335.580, 128.850], ["M9", 329.580, 116.850], ["M9", 329.580, 122.850], ["M9", 329.580, 128.850], ["M9", 323.580, 116.850], ["M9", 323.580, 122.850], ["M9", 323.580, 128.850], ["M9", 407.580, 116.850], ["M9", 407.580, 122.850], ["M9", 407.580, 128.850], ["M9", 401.580, 116.850], ["M9", 401.580, 122.850], ["M9", 401.580, 128.850], ["M9", 395.580, 116.850], ["M9", 395.580, 122.850], ["M9", 395.580, 128.850], ["M9", 17.580, 152.210], ["M9", 17.580, 158.210], ["M9", 17.580, 164.210], ["M9", 11.580, 152.210], ["M9", 11.580, 158.210], ["M9", 11.580, 164.210], ["M9", 5.580, 152.210], ["M9", 5.580, 158.210], ["M9", 5.580, 164.210], ["M9", 89.580, 152.210], ["M9", 89.580, 158.210], ["M9", 89.580, 164.210], ["M9", 83.580, 152.210], ["M9", 83.580, 158.210], ["M9", 83.580, 164.210], ["M9", 77.580, 152.210], ["M9", 77.580, 158.210], ["M9", 77.580, 164.210], ["M9", 155.580, 152.210], ["M9", 155.580, 158.210], ["M9", 155.580, 164.210], ["M9", 149.580, 152.210], ["M9", 149.580, 158.210], ["M9", 149.580, 164.210], ["M9", 227.580, 152.210], ["M9", 227.580, 158.210], ["M9", 227.580, 164.210], ["M9", 221.580, 152.210], ["M9", 221.580, 158.210], ["M9", 221.580, 164.210], ["M9", 299.580, 152.210], ["M9", 299.580, 158.210], ["M9", 299.580, 164.210], ["M9", 293.580, 152.210], ["M9", 293.580, 158.210], ["M9", 293.580, 164.210], ["M9", 287.580, 152.210], ["M9", 287.580, 158.210], ["M9", 287.580, 164.210], ["M9", 371.580, 152.210], ["M9", 371.580, 158.210], ["M9", 371.580, 164.210], ["M9", 365.580, 152.210], ["M9", 365.580, 158.210], ["M9", 365.580, 164.210], ["M9", 359.580, 152.210], ["M9", 359.580, 158.210], ["M9", 359.580, 164.210], ["M9", 53.580, 187.570], ["M9", 53.580, 193.570], ["M9", 53.580, 199.570], ["M9", 47.580, 187.570], ["M9", 47.580, 193.570], ["M9", 47.580, 199.570], ["M9", 41.580, 187.570], ["M9", 41.580, 193.570], ["M9", 41.580, 199.570], ["M9", 125.580, 187.570], ["M9", 125.580, 193.570], ["M9", 125.580, 199.570], ["M9", 119.580, 187.570], ["M9", 119.580, 193.570], ["M9", 119.580, 199.570], ["M9", 113.580, 187.570], ["M9", 113.580, 193.570], ["M9", 113.580, 199.570], ["M9", 191.580, 187.570], ["M9", 191.580, 193.570], ["M9", 191.580, 199.570], ["M9", 185.580, 187.570], ["M9", 185.580, 193.570], ["M9", 185.580, 199.570], ["M9", 263.580, 187.570], ["M9", 263.580, 193.570], ["M9", 263.580, 199.570], ["M9", 257.580, 187.570], ["M9", 257.580, 193.570], ["M9", 257.580, 199.570], ["M9", 251.580, 187.570], ["M9", 251.580, 193.570], ["M9", 251.580, 199.570], ["M9", 335.580, 187.570], ["M9", 335.580, 193.570], ["M9", 335.580, 199.570], ["M9", 329.580, 187.570], ["M9", 329.580, 193.570], ["M9", 329.580, 199.570], ["M9", 323.580, 187.570], ["M9", 323.580, 193.570], ["M9", 323.580, 199.570], ["M9", 407.580, 187.570], ["M9", 407.580, 193.570], ["M9", 407.580, 199.570], ["M9", 401.580, 187.570], ["M9", 401.580, 193.570], ["M9", 401.580, 199.570], ["M9", 395.580, 187.570], ["M9", 395.580, 193.570], ["M9", 395.580, 199.570], ["M9", 17.580, 222.930], ["M9", 17.580, 228.930], ["M9", 17.580, 234.930], ["M9", 11.580, 222.930], ["M9", 11.580, 228.930], ["M9", 11.580, 234.930], ["M9", 5.580, 222.930], ["M9", 5.580, 228.930], ["M9", 5.580, 234.930], ["M9", 89.580, 222.930], ["M9", 89.580, 228.930], ["M9", 89.580, 234.930], ["M9", 83.580, 222.930], ["M9", 83.580, 228.930], ["M9", 83.580, 234.930], ["M9", 77.580, 222.930], ["M9", 77.580, 228.930], ["M9", 77.580, 234.930], ["M9", 155.580, 222.930], ["M9", 155.580, 228.930], ["M9", 155.580, 234.930], ["M9", 149.580, 222.930], ["M9", 149.580, 228.930], ["M9", 149.580, 234.930], ["M9", 227.580, 222.930], ["M9", 227.580, 228.930], ["M9", 227.580, 234.930], ["M9", 221.580, 222.930], ["M9", 221.580, 228.930], ["M9", 221.580, 234.930], ["M9", 299.580, 222.930], ["M9", 299.580, 228.930], ["M9", 299.580, 234.930], ["M9", 293.580, 222.930], ["M9", 293.580, 228.930], ["M9", 293.580, 234.930], ["M9", 287.580, 222.930], ["M9", 287.580, 228.930], ["M9", 287.580, 234.930], ["M9", 371.580, 222.930], ["M9", 371.580, 228.930], ["M9", 371.580, 234.930], ["M9", 365.580, 222.930], ["M9", 365.580, 228.930], ["M9", 365.580, 234.930], ["M9", 359.580, 222.930], ["M9", 359.580, 228.930], ["M9", 359.580, 234.930]]
sources.VSS = [["M9", 50.580, 10.770], ["M9", 50.580, 16.770], ["M9", 50.580, 22.770], ["M9", 44.580, 10.770], ["M9", 44.580, 16.770], ["M9", 44.580, 22.770], ["M9", 122.580, 10.770], ["M9", 122.580, 16.770], ["M9", 122.580, 22.770], ["M9", 116.580, 10.770], ["M9", 116.580, 16.770], ["M9", 116.580, 22.770], ["M9", 110.580, 10.770], ["M9", 110.580, 16.770], ["M9", 110.580, 22.770], ["M9", 194.580, 10.770], ["M9", 194.580, 16.770], ["M9", 194.580, 22.770], ["M9", 188.580, 10.770], ["M9", 188.580, 16.770], ["M9", 188.580, 22.770], ["M9", 182.580, 10.770], ["M9", 182.580, 16.770], ["M9", 182.580, 22.770], ["M9", 266.580, 10.770], ["M9", 266.580, 16.770], ["M9", 266.580, 22.770], ["M9", 260.580, 10.770], ["M9", 260.580, 16.770], ["M9", 260.580, 22.770], ["M9", 254.580, 10.770], ["M9", 254.580, 16.770], ["M9", 254.580, 22.770], ["M9", 332.580, 10.770], ["M9", 332.580, 16.770], ["M9", 332.580, 22.770], ["M9", 326.580, 10.770], ["M9", 326.580, 16.770], ["M9", 326.580, 22.770], ["M9", 404.580, 10.770], ["M9", 404.580, 16.770], ["M9", 404.580, 22.770], ["M9", 398.580, 10.770], ["M9", 398.580, 16.770], ["M9", 398.580, 22.770], ["M9", 14.580, 46.130], ["M9", 14.580, 52.130], ["M9", 14.580, 58.130], ["M9", 8.580, 46.130], ["M9", 8.580, 52.130], ["M9", 8.580, 58.130], ["M9", 86.580, 46.130], ["M9", 86.580, 52.130], ["M9", 86.580, 58.130], ["M9", 80.580, 46.130], ["M9", 80.580, 52.130], ["M9", 80.580, 58.130], ["M9", 158.580, 46.130], ["M9", 158.580, 52.130], ["M9", 158.580, 58.130], ["M9", 152.580, 46.130], ["M9", 152.580, 52.130], ["M9", 152.580, 58.130], ["M9", 146.580, 46.130], ["M9", 146.580, 52.130], ["M9", 146.580, 58.130], ["M9", 230.580, 46.130], ["M9", 230.580, 52.130], ["M9", 230.580, 58.130], ["M9", 224.580, 46.130], ["M9", 224.580, 52.130], ["M9", 224.580, 58.130], ["M9", 218.580, 46.130], ["M9", 218.580, 52.130], ["M9", 218.580, 58.130], ["M9", 302.580, 46.130], ["M9", 302.580, 52.130], ["M9", 302.580, 58.130], ["M9", 296.580, 46.130], ["M9", 296.580, 52.130], ["M9", 296.580, 58.130], ["M9", 290.580, 46.130], ["M9", 290.580, 52.130], ["M9", 290.580, 58.130], ["M9", 368.580, 46.130], ["M9", 368.580, 52.130], ["M9", 368.580, 58.130], ["M9", 362.580, 46.130], ["M9", 362.580, 52.130], ["M9", 362.580, 58.130], ["M9", 50.580, 81.490], ["M9", 50.580, 87.490], ["M9", 50.580, 93.490], ["M9", 44.580, 81.490], ["M9", 44.580, 87.490], ["M9", 44.580, 93.490], ["M9", 122.580, 81.490], ["M9", 122.580, 87.490], ["M9", 122.580, 93.490], ["M9", 116.580, 81.490], ["M9", 116.580, 87.490], ["M9", 116.580, 93.490], ["M9", 110.580, 81.490], ["M9", 110.580, 87.490], ["M9", 110.580, 93.490], ["M9", 194.580, 81.490], ["M9", 194.580, 87.490], ["M9", 194.580, 93.490], ["M9", 188.580, 81.490], ["M9", 188.580, 87.490], ["M9", 188.580, 93.490], ["M9", 182.580, 81.490], ["M9", 182.580, 87.490], ["M9", 182.580, 93.490], ["M9", 266.580, 81.490], ["M9", 266.580, 87.490], ["M9", 266.580, 93.490], ["M9", 260.580, 81.490], ["M9", 260.580, 87.490], ["M9", 260.580, 93.490], ["M9", 254.580, 81.490], ["M9", 254.580, 87.490], ["M9", 254.580, 93.490], ["M9", 332.580, 81.490], ["M9", 332.580, 87.490], ["M9", 332.580, 93.490], ["M9", 326.580, 81.490], ["M9", 326.580, 87.490], ["M9", 326.580, 93.490], ["M9", 404.580, 81.490], ["M9", 404.580, 87.490], ["M9", 404.580, 93.490], ["M9", 398.580, 81.490], ["M9", 398.580, 87.490], ["M9", 398.580, 93.490], ["M9", 14.580, 116.850], ["M9", 14.580, 122.850], ["M9", 14.580, 128.850], ["M9", 8.580, 116.850], ["M9", 8.580, 122.850], ["M9", 8.580, 128.850], ["M9", 86.580, 116.850], ["M9", 86.580, 122.850], ["M9", 86.580, 128.850], ["M9", 80.580, 116.850], ["M9", 80.580, 122.850], ["M9", 80.580, 128.850], ["M9", 158.580, 116.850], ["M9", 158.580, 122.850], ["M9", 158.580, 128.850], ["M9", 152.580, 116.850], ["M9", 152.580, 122.850], ["M9", 152.580, 128.850], ["M9", 146.580, 116.850], ["M9", 146.580, 122.850], ["M9", 146.580, 128.850], ["M9", 230.580, 116.850], ["M9", 230.580, 122.850], ["M9", 230.580, 128.850], ["M9", 224.580, 116.850], ["M9", 224.580, 122.850], ["M9", 224.580, 128.850], ["M9", 218.580, 116.850], ["M9", 218.580, 122.850], ["M9", 218.580, 128.850], ["M9", 302.580, 116.850], ["M9", 302.580, 122.850], ["M9", 302.580, 128.850], ["M9", 296.580, 116.850], ["M9", 296.580, 122.850], ["M9", 296.580, 128.850], ["M9", 290.580, 116.850], ["M9", 290.580, 122.850], ["M9", 290.580, 128.850], ["M9", 368.580, 116.850], ["M9", 368.580, 122.850], ["M9", 368.580, 128.850], ["M9", 362.580, 116.850], ["M9", 362.580, 122.850], ["M9", 362.580, 128.850], ["M9", 50.580, 152.210], ["M9", 50.580, 158.210], ["M9", 50.580, 164.210], ["M9", 44.580, 152.210], ["M9", 44.580, 158.210], ["M9", 44.580, 164.210], ["M9", 122.580, 152.210], ["M9", 122.580, 158.210], ["M9", 122.580, 164.210], ["M9", 116.580, 152.210], ["M9", 116.580, 158.210], ["M9", 116.580, 164.210], ["M9", 110.580, 152.210], ["M9", 110.580, 158.210], ["M9", 110.580, 164.210], ["M9", 194.580, 152.210], ["M9", 194.580, 158.210], ["M9", 194.580, 164.210], ["M9", 188.580, 152.210], ["M9", 188.580, 158.210], ["M9", 188.580, 164.210], ["M9", 182.580, 152.210], ["M9", 182.580, 158.210], ["M9", 182.580, 164.210], ["M9", 266.580, 152.210], ["M9", 266.580, 158.210], ["M9", 266.580, 164.210], ["M9", 260.580, 152.210], ["M9", 260.580, 158.210], ["M9", 260.580, 164.210], ["M9", 254.580, 152.210], ["M9", 254.580, 158.210], ["M9", 254.580, 164.210], ["M9", 332.580, 152.210], ["M9", 332.580, 158.210], ["M9", 332.580, 164.210], ["M9", 326.580, 152.210], ["M9", 326.580, 158.210], ["M9", 326.580, 164.210], ["M9", 404.580, 152.210], ["M9", 404.580, 158.210], ["M9", 404.580, 164.210], ["M9", 398.580, 152.210], ["M9", 398.580, 158.210], ["M9", 398.580, 164.210], ["M9", 14.580, 187.570], ["M9", 14.580, 193.570], ["M9", 14.580, 199.570], ["M9", 8.580, 187.570], ["M9", 8.580, 193.570], ["M9", 8.580, 199.570], ["M9", 86.580, 187.570], ["M9", 86.580, 193.570], ["M9", 86.580, 199.570], ["M9", 80.580, 187.570], ["M9", 80.580, 193.570], ["M9", 80.580, 199.570], ["M9", 158.580, 187.570], ["M9", 158.580, 193.570], ["M9", 158.580, 199.570], ["M9", 152.580, 187.570], ["M9", 152.580, 193.570], ["M9", 152.580, 199.570], ["M9", 146.580, 187.570], ["M9", 146.580, 193.570], ["M9", 146.580, 199.570], ["M9", 230.580, 187.570], ["M9", 230.580, 193.570], ["M9", 230.580, 199.570], ["M9", 224.580, 187.570], ["M9", 224.580, 193.570], ["M9", 224.580, 199.570], ["M9", 218.580, 187.570], ["M9", 218.580, 193.570], ["M9", 218.580, 199.570], ["M9", 302.580, 187.570], ["M9", 302.580, 193.570], ["M9", 302.580, 199.570], ["M9", 296.580, 187.570], ["M9", 296.580, 193.570], ["M9", 296.580, 199.570], ["M9", 290.580, 187.570], ["M9", 290.580, 193.570], ["M9", 290.580, 199.570], ["M9", 368.580, 187.570], ["M9", 368.580, 193.570], ["M9", 368.580, 199.570], ["M9", 362.580, 187.570], ["M9", 362.580, 193.570], ["M9", 362.580, 199.570], ["M9", 50.580, 222.930], ["M9", 50.580, 228.930], ["M9", 50.580, 234.930], ["M9", 44.580, 222.930], ["M9", 44.580, 228.930], ["M9", 44.580, 234.930], ["M9", 122.580, 222.930], ["M9", 122.580, 228.930], ["M9", 122.580, 234.930], ["M9", 116.580, 222.930], ["M9", 116.580, 228.930], ["M9", 116.580, 234.930], ["M9", 110.580, 222.930], ["M9", 110.580, 228.930], ["M9", 110.580, 234.930], ["M9", 194.580, 222.930], ["M9", 194.580, 228.930], ["M9", 194.580, 234.930], ["M9", 188.580, 222.930], ["M9", 188.580, 228.930], ["M9", 188.580, 234.930], ["M9", 182.580, 222.930], ["M9", 182.580, 228.930], ["M9", 182.580, 234.930], ["M9", 266.580, 222.930], ["M9", 266.580, 228.930], ["M9", 266.580, 234.930], ["M9", 260.580, 222.930], ["M9", 260.580, 228.930], ["M9", 260.580, 234.930], ["M9", 254.580, 222.930], ["M9", 254.580, 228.930], ["M9", 254.580, 234.930], ["M9", 332.580, 222.930], ["M9", 332.580, 228.930], ["M9", 332.580, 234.930], ["M9", 326.580, 222.930], ["M9", 326.580, 228.930], ["M9", 326.580, 234.930], ["M9", 404.580, 222.930], ["M9", 404.580, 228.930], ["M9", 404.580, 234.930], ["M9", 398.580, 222.930], ["M9", 398.580, 228.930], ["M9", 398.580, 234.930]]
