# bump feed points of spc_top on M9, written by flow/spc_top/grid.tcl
# (build/spc_top/power_sources.toml) and copied here by make top-sources
[power]
sources.VDD = [["M9", 29.580, 8.590], ["M9", 29.580, 14.590], ["M9", 29.580, 20.590], ["M9", 23.580, 8.590], ["M9", 23.580, 14.590], ["M9", 23.580, 20.590], ["M9", 17.580, 8.590], ["M9", 17.580, 14.590], ["M9", 17.580, 20.590], ["M9", 77.580, 8.590], ["M9", 77.580, 14.590], ["M9", 77.580, 20.590], ["M9", 71.580, 8.590], ["M9", 71.580, 14.590], ["M9", 71.580, 20.590], ["M9", 131.580, 8.590], ["M9", 131.580, 14.590], ["M9", 131.580, 20.590], ["M9", 125.580, 8.590], ["M9", 125.580, 14.590], ["M9", 125.580, 20.590], ["M9", 119.580, 8.590], ["M9", 119.580, 14.590], ["M9", 119.580, 20.590], ["M9", 179.580, 8.590], ["M9", 179.580, 14.590], ["M9", 179.580, 20.590], ["M9", 173.580, 8.590], ["M9", 173.580, 14.590], ["M9", 173.580, 20.590], ["M9", 167.580, 8.590], ["M9", 167.580, 14.590], ["M9", 167.580, 20.590], ["M9", 227.580, 8.590], ["M9", 227.580, 14.590], ["M9", 227.580, 20.590], ["M9", 221.580, 8.590], ["M9", 221.580, 14.590], ["M9", 221.580, 20.590], ["M9", 281.580, 8.590], ["M9", 281.580, 14.590], ["M9", 281.580, 20.590], ["M9", 275.580, 8.590], ["M9", 275.580, 14.590], ["M9", 275.580, 20.590], ["M9", 269.580, 8.590], ["M9", 269.580, 14.590], ["M9", 269.580, 20.590], ["M9", 329.580, 8.590], ["M9", 329.580, 14.590], ["M9", 329.580, 20.590], ["M9", 323.580, 8.590], ["M9", 323.580, 14.590], ["M9", 323.580, 20.590], ["M9", 317.580, 8.590], ["M9", 317.580, 14.590], ["M9", 317.580, 20.590], ["M9", 377.580, 8.590], ["M9", 377.580, 14.590], ["M9", 377.580, 20.590], ["M9", 371.580, 8.590], ["M9", 371.580, 14.590], ["M9", 371.580, 20.590], ["M9", 431.580, 8.590], ["M9", 431.580, 14.590], ["M9", 431.580, 20.590], ["M9", 425.580, 8.590], ["M9", 425.580, 14.590], ["M9", 425.580, 20.590], ["M9", 419.580, 8.590], ["M9", 419.580, 14.590], ["M9", 419.580, 20.590], ["M9", 29.580, 58.590], ["M9", 29.580, 64.590], ["M9", 29.580, 70.590], ["M9", 23.580, 58.590], ["M9", 23.580, 64.590], ["M9", 23.580, 70.590], ["M9", 17.580, 58.590], ["M9", 17.580, 64.590], ["M9", 17.580, 70.590], ["M9", 77.580, 58.590], ["M9", 77.580, 64.590], ["M9", 77.580, 70.590], ["M9", 71.580, 58.590], ["M9", 71.580, 64.590], ["M9", 71.580, 70.590], ["M9", 131.580, 58.590], ["M9", 131.580, 64.590], ["M9", 131.580, 70.590], ["M9", 125.580, 58.590], ["M9", 125.580, 64.590], ["M9", 125.580, 70.590], ["M9", 119.580, 58.590], ["M9", 119.580, 64.590], ["M9", 119.580, 70.590], ["M9", 179.580, 58.590], ["M9", 179.580, 64.590], ["M9", 179.580, 70.590], ["M9", 173.580, 58.590], ["M9", 173.580, 64.590], ["M9", 173.580, 70.590], ["M9", 167.580, 58.590], ["M9", 167.580, 64.590], ["M9", 167.580, 70.590], ["M9", 227.580, 58.590], ["M9", 227.580, 64.590], ["M9", 227.580, 70.590], ["M9", 221.580, 58.590], ["M9", 221.580, 64.590], ["M9", 221.580, 70.590], ["M9", 281.580, 58.590], ["M9", 281.580, 64.590], ["M9", 281.580, 70.590], ["M9", 275.580, 58.590], ["M9", 275.580, 64.590], ["M9", 275.580, 70.590], ["M9", 269.580, 58.590], ["M9", 269.580, 64.590], ["M9", 269.580, 70.590], ["M9", 329.580, 58.590], ["M9", 329.580, 64.590], ["M9", 329.580, 70.590], ["M9", 323.580, 58.590], ["M9", 323.580, 64.590], ["M9", 323.580, 70.590], ["M9", 317.580, 58.590], ["M9", 317.580, 64.590], ["M9", 317.580, 70.590], ["M9", 377.580, 58.590], ["M9", 377.580, 64.590], ["M9", 377.580, 70.590], ["M9", 371.580, 58.590], ["M9", 371.580, 64.590], ["M9", 371.580, 70.590], ["M9", 431.580, 58.590], ["M9", 431.580, 64.590], ["M9", 431.580, 70.590], ["M9", 425.580, 58.590], ["M9", 425.580, 64.590], ["M9", 425.580, 70.590], ["M9", 419.580, 58.590], ["M9", 419.580, 64.590], ["M9", 419.580, 70.590], ["M9", 29.580, 108.590], ["M9", 29.580, 114.590], ["M9", 29.580, 120.590], ["M9", 23.580, 108.590], ["M9", 23.580, 114.590], ["M9", 23.580, 120.590], ["M9", 17.580, 108.590], ["M9", 17.580, 114.590], ["M9", 17.580, 120.590], ["M9", 77.580, 108.590], ["M9", 77.580, 114.590], ["M9", 77.580, 120.590], ["M9", 71.580, 108.590], ["M9", 71.580, 114.590], ["M9", 71.580, 120.590], ["M9", 131.580, 108.590], ["M9", 131.580, 114.590], ["M9", 131.580, 120.590], ["M9", 125.580, 108.590], ["M9", 125.580, 114.590], ["M9", 125.580, 120.590], ["M9", 119.580, 108.590], ["M9", 119.580, 114.590], ["M9", 119.580, 120.590], ["M9", 179.580, 108.590], ["M9", 179.580, 114.590], ["M9", 179.580, 120.590], ["M9", 173.580, 108.590], ["M9", 173.580, 114.590], ["M9", 173.580, 120.590], ["M9", 167.580, 108.590], ["M9", 167.580, 114.590], ["M9", 167.580, 120.590], ["M9", 227.580, 108.590], ["M9", 227.580, 114.590], ["M9", 227.580, 120.590], ["M9", 221.580, 108.590], ["M9", 221.580, 114.590], ["M9", 221.580, 120.590], ["M9", 281.580, 108.590], ["M9", 281.580, 114.590], ["M9", 281.580, 120.590], ["M9", 275.580, 108.590], ["M9", 275.580, 114.590], ["M9", 275.580, 120.590], ["M9", 269.580, 108.590], ["M9", 269.580, 114.590], ["M9", 269.580, 120.590], ["M9", 329.580, 108.590], ["M9", 329.580, 114.590], ["M9", 329.580, 120.590], ["M9", 323.580, 108.590], ["M9", 323.580, 114.590], ["M9", 323.580, 120.590], ["M9", 317.580, 108.590], ["M9", 317.580, 114.590], ["M9", 317.580, 120.590], ["M9", 377.580, 108.590], ["M9", 377.580, 114.590], ["M9", 377.580, 120.590], ["M9", 371.580, 108.590], ["M9", 371.580, 114.590], ["M9", 371.580, 120.590], ["M9", 431.580, 108.590], ["M9", 431.580, 114.590], ["M9", 431.580, 120.590], ["M9", 425.580, 108.590], ["M9", 425.580, 114.590], ["M9", 425.580, 120.590], ["M9", 419.580, 108.590], ["M9", 419.580, 114.590], ["M9", 419.580, 120.590], ["M9", 29.580, 158.590], ["M9", 29.580, 164.590], ["M9", 29.580, 170.590], ["M9", 23.580, 158.590], ["M9", 23.580, 164.590], ["M9", 23.580, 170.590], ["M9", 17.580, 158.590], ["M9", 17.580, 164.590], ["M9", 17.580, 170.590], ["M9", 77.580, 158.590], ["M9", 77.580, 164.590], ["M9", 77.580, 170.590], ["M9", 71.580, 158.590], ["M9", 71.580, 164.590], ["M9", 71.580, 170.590], ["M9", 131.580, 158.590], ["M9", 131.580, 164.590], ["M9", 131.580, 170.590], ["M9", 125.580, 158.590], ["M9", 125.580, 164.590], ["M9", 125.580, 170.590], ["M9", 119.580, 158.590], ["M9", 119.580, 164.590], ["M9", 119.580, 170.590], ["M9", 179.580, 158.590], ["M9", 179.580, 164.590], ["M9", 179.580, 170.590], ["M9", 173.580, 158.590], ["M9", 173.580, 164.590], ["M9", 173.580, 170.590], ["M9", 167.580, 158.590], ["M9", 167.580, 164.590], ["M9", 167.580, 170.590], ["M9", 227.580, 158.590], ["M9", 227.580, 164.590], ["M9", 227.580, 170.590], ["M9", 221.580, 158.590], ["M9", 221.580, 164.590], ["M9", 221.580, 170.590], ["M9", 281.580, 158.590], ["M9", 281.580, 164.590], ["M9", 281.580, 170.590], ["M9", 275.580, 158.590], ["M9", 275.580, 164.590], ["M9", 275.580, 170.590], ["M9", 269.580, 158.590], ["M9", 269.580, 164.590], ["M9", 269.580, 170.590], ["M9", 329.580, 158.590], ["M9", 329.580, 164.590], ["M9", 329.580, 170.590], ["M9", 323.580, 158.590], ["M9", 323.580, 164.590], ["M9", 323.580, 170.590], ["M9", 317.580, 158.590], ["M9", 317.580, 164.590], ["M9", 317.580, 170.590], ["M9", 377.580, 158.590], ["M9", 377.580, 164.590], ["M9", 377.580, 170.590], ["M9", 371.580, 158.590], ["M9", 371.580, 164.590], ["M9", 371.580, 170.590], ["M9", 431.580, 158.590], ["M9", 431.580, 164.590], ["M9", 431.580, 170.590], ["M9", 425.580, 158.590], ["M9", 425.580, 164.590], ["M9", 425.580, 170.590], ["M9", 419.580, 158.590], ["M9", 419.580, 164.590], ["M9", 419.580, 170.590], ["M9", 29.580, 208.590], ["M9", 29.580, 214.590], ["M9", 29.580, 220.590], ["M9", 23.580, 208.590], ["M9", 23.580, 214.590], ["M9", 23.580, 220.590], ["M9", 17.580, 208.590], ["M9", 17.580, 214.590], ["M9", 17.580, 220.590], ["M9", 77.580, 208.590], ["M9", 77.580, 214.590], ["M9", 77.580, 220.590], ["M9", 71.580, 208.590], ["M9", 71.580, 214.590], ["M9", 71.580, 220.590], ["M9", 131.580, 208.590], ["M9", 131.580, 214.590], ["M9", 131.580, 220.590], ["M9", 125.580, 208.590], ["M9", 125.580, 214.590], ["M9", 125.580, 220.590], ["M9", 119.580, 208.590], ["M9", 119.580, 214.590], ["M9", 119.580, 220.590], ["M9", 179.580, 208.590], ["M9", 179.580, 214.590], ["M9", 179.580, 220.590], ["M9", 173.580, 208.590], ["M9", 173.580, 214.590], ["M9", 173.580, 220.590], ["M9", 167.580, 208.590], ["M9", 167.580, 214.590], ["M9", 167.580, 220.590], ["M9", 227.580, 208.590], ["M9", 227.580, 214.590], ["M9", 227.580, 220.590], ["M9", 221.580, 208.590], ["M9", 221.580, 214.590], ["M9", 221.580, 220.590], ["M9", 281.580, 208.590], ["M9", 281.580, 214.590], ["M9", 281.580, 220.590], ["M9", 275.580, 208.590], ["M9", 275.580, 214.590], ["M9", 275.580, 220.590], ["M9", 269.580, 208.590], ["M9", 269.580, 214.590], ["M9", 269.580, 220.590], ["M9", 329.580, 208.590], ["M9", 329.580, 214.590], ["M9", 329.580, 220.590], ["M9", 323.580, 208.590], ["M9", 323.580, 214.590], ["M9", 323.580, 220.590], ["M9", 317.580, 208.590], ["M9", 317.580, 214.590], ["M9", 317.580, 220.590], ["M9", 377.580, 208.590], ["M9", 377.580, 214.590], ["M9", 377.580, 220.590], ["M9", 371.580, 208.590], ["M9", 371.580, 214.590], ["M9", 371.580, 220.590], ["M9", 431.580, 208.590], ["M9", 431.580, 214.590], ["M9", 431.580, 220.590], ["M9", 425.580, 208.590], ["M9", 425.580, 214.590], ["M9", 425.580, 220.590], ["M9", 419.580, 208.590], ["M9", 419.580, 214.590], ["M9", 419.580, 220.590], ["M9", 29.580, 258.590], ["M9", 29.580, 264.590], ["M9", 29.580, 270.590], ["M9", 23.580, 258.590], ["M9", 23.580, 264.590], ["M9", 23.580, 270.590], ["M9", 17.580, 258.590], ["M9", 17.580, 264.590], ["M9", 17.580, 270.590], ["M9", 77.580, 258.590], ["M9", 77.580, 264.590], ["M9", 77.580, 270.590], ["M9", 71.580, 258.590], ["M9", 71.580, 264.590], ["M9", 71.580, 270.590], ["M9", 131.580, 258.590], ["M9", 131.580, 264.590], ["M9", 131.580, 270.590], ["M9", 125.580, 258.590], ["M9", 125.580, 264.590], ["M9", 125.580, 270.590], ["M9", 119.580, 258.590], ["M9", 119.580, 264.590], ["M9", 119.580, 270.590], ["M9", 179.580, 258.590], ["M9", 179.580, 264.590], ["M9", 179.580, 270.590], ["M9", 173.580, 258.590], ["M9", 173.580, 264.590], ["M9", 173.580, 270.590], ["M9", 167.580, 258.590], ["M9", 167.580, 264.590], ["M9", 167.580, 270.590], ["M9", 227.580, 258.590], ["M9", 227.580, 264.590], ["M9", 227.580, 270.590], ["M9", 221.580, 258.590], ["M9", 221.580, 264.590], ["M9", 221.580, 270.590], ["M9", 281.580, 258.590], ["M9", 281.580, 264.590], ["M9", 281.580, 270.590], ["M9", 275.580, 258.590], ["M9", 275.580, 264.590], ["M9", 275.580, 270.590], ["M9", 269.580, 258.590], ["M9", 269.580, 264.590], ["M9", 269.580, 270.590], ["M9", 329.580, 258.590], ["M9", 329.580, 264.590], ["M9", 329.580, 270.590], ["M9", 323.580, 258.590], ["M9", 323.580, 264.590], ["M9", 323.580, 270.590], ["M9", 317.580, 258.590], ["M9", 317.580, 264.590], ["M9", 317.580, 270.590], ["M9", 377.580, 258.590], ["M9", 377.580, 264.590], ["M9", 377.580, 270.590], ["M9", 371.580, 258.590], ["M9", 371.580, 264.590], ["M9", 371.580, 270.590], ["M9", 431.580, 258.590], ["M9", 431.580, 264.590], ["M9", 431.580, 270.590], ["M9", 425.580, 258.590], ["M9", 425.580, 264.590], ["M9", 425.580, 270.590], ["M9", 419.580, 258.590], ["M9", 419.580, 264.590], ["M9", 419.580, 270.590]]
sources.VSS = [["M9", 56.580, 8.590], ["M9", 56.580, 14.590], ["M9", 56.580, 20.590], ["M9", 50.580, 8.590], ["M9", 50.580, 14.590], ["M9", 50.580, 20.590], ["M9", 44.580, 8.590], ["M9", 44.580, 14.590], ["M9", 44.580, 20.590], ["M9", 104.580, 8.590], ["M9", 104.580, 14.590], ["M9", 104.580, 20.590], ["M9", 98.580, 8.590], ["M9", 98.580, 14.590], ["M9", 98.580, 20.590], ["M9", 92.580, 8.590], ["M9", 92.580, 14.590], ["M9", 92.580, 20.590], ["M9", 152.580, 8.590], ["M9", 152.580, 14.590], ["M9", 152.580, 20.590], ["M9", 146.580, 8.590], ["M9", 146.580, 14.590], ["M9", 146.580, 20.590], ["M9", 206.580, 8.590], ["M9", 206.580, 14.590], ["M9", 206.580, 20.590], ["M9", 200.580, 8.590], ["M9", 200.580, 14.590], ["M9", 200.580, 20.590], ["M9", 194.580, 8.590], ["M9", 194.580, 14.590], ["M9", 194.580, 20.590], ["M9", 254.580, 8.590], ["M9", 254.580, 14.590], ["M9", 254.580, 20.590], ["M9", 248.580, 8.590], ["M9", 248.580, 14.590], ["M9", 248.580, 20.590], ["M9", 242.580, 8.590], ["M9", 242.580, 14.590], ["M9", 242.580, 20.590], ["M9", 302.580, 8.590], ["M9", 302.580, 14.590], ["M9", 302.580, 20.590], ["M9", 296.580, 8.590], ["M9", 296.580, 14.590], ["M9", 296.580, 20.590], ["M9", 356.580, 8.590], ["M9", 356.580, 14.590], ["M9", 356.580, 20.590], ["M9", 350.580, 8.590], ["M9", 350.580, 14.590], ["M9", 350.580, 20.590], ["M9", 344.580, 8.590], ["M9", 344.580, 14.590], ["M9", 344.580, 20.590], ["M9", 404.580, 8.590], ["M9", 404.580, 14.590], ["M9", 404.580, 20.590], ["M9", 398.580, 8.590], ["M9", 398.580, 14.590], ["M9", 398.580, 20.590], ["M9", 392.580, 8.590], ["M9", 392.580, 14.590], ["M9", 392.580, 20.590], ["M9", 56.580, 58.590], ["M9", 56.580, 64.590], ["M9", 56.580, 70.590], ["M9", 50.580, 58.590], ["M9", 50.580, 64.590], ["M9", 50.580, 70.590], ["M9", 44.580, 58.590], ["M9", 44.580, 64.590], ["M9", 44.580, 70.590], ["M9", 104.580, 58.590], ["M9", 104.580, 64.590], ["M9", 104.580, 70.590], ["M9", 98.580, 58.590], ["M9", 98.580, 64.590], ["M9", 98.580, 70.590], ["M9", 92.580, 58.590], ["M9", 92.580, 64.590], ["M9", 92.580, 70.590], ["M9", 152.580, 58.590], ["M9", 152.580, 64.590], ["M9", 152.580, 70.590], ["M9", 146.580, 58.590], ["M9", 146.580, 64.590], ["M9", 146.580, 70.590], ["M9", 206.580, 58.590], ["M9", 206.580, 64.590], ["M9", 206.580, 70.590], ["M9", 200.580, 58.590], ["M9", 200.580, 64.590], ["M9", 200.580, 70.590], ["M9", 194.580, 58.590], ["M9", 194.580, 64.590], ["M9", 194.580, 70.590], ["M9", 254.580, 58.590], ["M9", 254.580, 64.590], ["M9", 254.580, 70.590], ["M9", 248.580, 58.590], ["M9", 248.580, 64.590], ["M9", 248.580, 70.590], ["M9", 242.580, 58.590], ["M9", 242.580, 64.590], ["M9", 242.580, 70.590], ["M9", 302.580, 58.590], ["M9", 302.580, 64.590], ["M9", 302.580, 70.590], ["M9", 296.580, 58.590], ["M9", 296.580, 64.590], ["M9", 296.580, 70.590], ["M9", 356.580, 58.590], ["M9", 356.580, 64.590], ["M9", 356.580, 70.590], ["M9", 350.580, 58.590], ["M9", 350.580, 64.590], ["M9", 350.580, 70.590], ["M9", 344.580, 58.590], ["M9", 344.580, 64.590], ["M9", 344.580, 70.590], ["M9", 404.580, 58.590], ["M9", 404.580, 64.590], ["M9", 404.580, 70.590], ["M9", 398.580, 58.590], ["M9", 398.580, 64.590], ["M9", 398.580, 70.590], ["M9", 392.580, 58.590], ["M9", 392.580, 64.590], ["M9", 392.580, 70.590], ["M9", 56.580, 108.590], ["M9", 56.580, 114.590], ["M9", 56.580, 120.590], ["M9", 50.580, 108.590], ["M9", 50.580, 114.590], ["M9", 50.580, 120.590], ["M9", 44.580, 108.590], ["M9", 44.580, 114.590], ["M9", 44.580, 120.590], ["M9", 104.580, 108.590], ["M9", 104.580, 114.590], ["M9", 104.580, 120.590], ["M9", 98.580, 108.590], ["M9", 98.580, 114.590], ["M9", 98.580, 120.590], ["M9", 92.580, 108.590], ["M9", 92.580, 114.590], ["M9", 92.580, 120.590], ["M9", 152.580, 108.590], ["M9", 152.580, 114.590], ["M9", 152.580, 120.590], ["M9", 146.580, 108.590], ["M9", 146.580, 114.590], ["M9", 146.580, 120.590], ["M9", 206.580, 108.590], ["M9", 206.580, 114.590], ["M9", 206.580, 120.590], ["M9", 200.580, 108.590], ["M9", 200.580, 114.590], ["M9", 200.580, 120.590], ["M9", 194.580, 108.590], ["M9", 194.580, 114.590], ["M9", 194.580, 120.590], ["M9", 254.580, 108.590], ["M9", 254.580, 114.590], ["M9", 254.580, 120.590], ["M9", 248.580, 108.590], ["M9", 248.580, 114.590], ["M9", 248.580, 120.590], ["M9", 242.580, 108.590], ["M9", 242.580, 114.590], ["M9", 242.580, 120.590], ["M9", 302.580, 108.590], ["M9", 302.580, 114.590], ["M9", 302.580, 120.590], ["M9", 296.580, 108.590], ["M9", 296.580, 114.590], ["M9", 296.580, 120.590], ["M9", 356.580, 108.590], ["M9", 356.580, 114.590], ["M9", 356.580, 120.590], ["M9", 350.580, 108.590], ["M9", 350.580, 114.590], ["M9", 350.580, 120.590], ["M9", 344.580, 108.590], ["M9", 344.580, 114.590], ["M9", 344.580, 120.590], ["M9", 404.580, 108.590], ["M9", 404.580, 114.590], ["M9", 404.580, 120.590], ["M9", 398.580, 108.590], ["M9", 398.580, 114.590], ["M9", 398.580, 120.590], ["M9", 392.580, 108.590], ["M9", 392.580, 114.590], ["M9", 392.580, 120.590], ["M9", 56.580, 158.590], ["M9", 56.580, 164.590], ["M9", 56.580, 170.590], ["M9", 50.580, 158.590], ["M9", 50.580, 164.590], ["M9", 50.580, 170.590], ["M9", 44.580, 158.590], ["M9", 44.580, 164.590], ["M9", 44.580, 170.590], ["M9", 104.580, 158.590], ["M9", 104.580, 164.590], ["M9", 104.580, 170.590], ["M9", 98.580, 158.590], ["M9", 98.580, 164.590], ["M9", 98.580, 170.590], ["M9", 92.580, 158.590], ["M9", 92.580, 164.590], ["M9", 92.580, 170.590], ["M9", 152.580, 158.590], ["M9", 152.580, 164.590], ["M9", 152.580, 170.590], ["M9", 146.580, 158.590], ["M9", 146.580, 164.590], ["M9", 146.580, 170.590], ["M9", 206.580, 158.590], ["M9", 206.580, 164.590], ["M9", 206.580, 170.590], ["M9", 200.580, 158.590], ["M9", 200.580, 164.590], ["M9", 200.580, 170.590], ["M9", 194.580, 158.590], ["M9", 194.580, 164.590], ["M9", 194.580, 170.590], ["M9", 254.580, 158.590], ["M9", 254.580, 164.590], ["M9", 254.580, 170.590], ["M9", 248.580, 158.590], ["M9", 248.580, 164.590], ["M9", 248.580, 170.590], ["M9", 242.580, 158.590], ["M9", 242.580, 164.590], ["M9", 242.580, 170.590], ["M9", 302.580, 158.590], ["M9", 302.580, 164.590], ["M9", 302.580, 170.590], ["M9", 296.580, 158.590], ["M9", 296.580, 164.590], ["M9", 296.580, 170.590], ["M9", 356.580, 158.590], ["M9", 356.580, 164.590], ["M9", 356.580, 170.590], ["M9", 350.580, 158.590], ["M9", 350.580, 164.590], ["M9", 350.580, 170.590], ["M9", 344.580, 158.590], ["M9", 344.580, 164.590], ["M9", 344.580, 170.590], ["M9", 404.580, 158.590], ["M9", 404.580, 164.590], ["M9", 404.580, 170.590], ["M9", 398.580, 158.590], ["M9", 398.580, 164.590], ["M9", 398.580, 170.590], ["M9", 392.580, 158.590], ["M9", 392.580, 164.590], ["M9", 392.580, 170.590], ["M9", 56.580, 208.590], ["M9", 56.580, 214.590], ["M9", 56.580, 220.590], ["M9", 50.580, 208.590], ["M9", 50.580, 214.590], ["M9", 50.580, 220.590], ["M9", 44.580, 208.590], ["M9", 44.580, 214.590], ["M9", 44.580, 220.590], ["M9", 104.580, 208.590], ["M9", 104.580, 214.590], ["M9", 104.580, 220.590], ["M9", 98.580, 208.590], ["M9", 98.580, 214.590], ["M9", 98.580, 220.590], ["M9", 92.580, 208.590], ["M9", 92.580, 214.590], ["M9", 92.580, 220.590], ["M9", 152.580, 208.590], ["M9", 152.580, 214.590], ["M9", 152.580, 220.590], ["M9", 146.580, 208.590], ["M9", 146.580, 214.590], ["M9", 146.580, 220.590], ["M9", 206.580, 208.590], ["M9", 206.580, 214.590], ["M9", 206.580, 220.590], ["M9", 200.580, 208.590], ["M9", 200.580, 214.590], ["M9", 200.580, 220.590], ["M9", 194.580, 208.590], ["M9", 194.580, 214.590], ["M9", 194.580, 220.590], ["M9", 254.580, 208.590], ["M9", 254.580, 214.590], ["M9", 254.580, 220.590], ["M9", 248.580, 208.590], ["M9", 248.580, 214.590], ["M9", 248.580, 220.590], ["M9", 242.580, 208.590], ["M9", 242.580, 214.590], ["M9", 242.580, 220.590], ["M9", 302.580, 208.590], ["M9", 302.580, 214.590], ["M9", 302.580, 220.590], ["M9", 296.580, 208.590], ["M9", 296.580, 214.590], ["M9", 296.580, 220.590], ["M9", 356.580, 208.590], ["M9", 356.580, 214.590], ["M9", 356.580, 220.590], ["M9", 350.580, 208.590], ["M9", 350.580, 214.590], ["M9", 350.580, 220.590], ["M9", 344.580, 208.590], ["M9", 344.580, 214.590], ["M9", 344.580, 220.590], ["M9", 404.580, 208.590], ["M9", 404.580, 214.590], ["M9", 404.580, 220.590], ["M9", 398.580, 208.590], ["M9", 398.580, 214.590], ["M9", 398.580, 220.590], ["M9", 392.580, 208.590], ["M9", 392.580, 214.590], ["M9", 392.580, 220.590], ["M9", 56.580, 258.590], ["M9", 56.580, 264.590], ["M9", 56.580, 270.590], ["M9", 50.580, 258.590], ["M9", 50.580, 264.590], ["M9", 50.580, 270.590], ["M9", 44.580, 258.590], ["M9", 44.580, 264.590], ["M9", 44.580, 270.590], ["M9", 104.580, 258.590], ["M9", 104.580, 264.590], ["M9", 104.580, 270.590], ["M9", 98.580, 258.590], ["M9", 98.580, 264.590], ["M9", 98.580, 270.590], ["M9", 92.580, 258.590], ["M9", 92.580, 264.590], ["M9", 92.580, 270.590], ["M9", 152.580, 258.590], ["M9", 152.580, 264.590], ["M9", 152.580, 270.590], ["M9", 146.580, 258.590], ["M9", 146.580, 264.590], ["M9", 146.580, 270.590], ["M9", 206.580, 258.590], ["M9", 206.580, 264.590], ["M9", 206.580, 270.590], ["M9", 200.580, 258.590], ["M9", 200.580, 264.590], ["M9", 200.580, 270.590], ["M9", 194.580, 258.590], ["M9", 194.580, 264.590], ["M9", 194.580, 270.590], ["M9", 254.580, 258.590], ["M9", 254.580, 264.590], ["M9", 254.580, 270.590], ["M9", 248.580, 258.590], ["M9", 248.580, 264.590], ["M9", 248.580, 270.590], ["M9", 242.580, 258.590], ["M9", 242.580, 264.590], ["M9", 242.580, 270.590], ["M9", 302.580, 258.590], ["M9", 302.580, 264.590], ["M9", 302.580, 270.590], ["M9", 296.580, 258.590], ["M9", 296.580, 264.590], ["M9", 296.580, 270.590], ["M9", 356.580, 258.590], ["M9", 356.580, 264.590], ["M9", 356.580, 270.590], ["M9", 350.580, 258.590], ["M9", 350.580, 264.590], ["M9", 350.580, 270.590], ["M9", 344.580, 258.590], ["M9", 344.580, 264.590], ["M9", 344.580, 270.590], ["M9", 404.580, 258.590], ["M9", 404.580, 264.590], ["M9", 404.580, 270.590], ["M9", 398.580, 258.590], ["M9", 398.580, 264.590], ["M9", 398.580, 270.590], ["M9", 392.580, 258.590], ["M9", 392.580, 264.590], ["M9", 392.580, 270.590]]
