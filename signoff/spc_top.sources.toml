# bump feed points of spc_top on M9, written by flow/spc_top/grid.tcl
# (build/spc_top/power_sources.toml) and copied here by make top-sources
[power]
sources.VDD = [["M9", 22.080, 8.590], ["M9", 22.080, 14.590], ["M9", 22.080, 20.590], ["M9", 70.080, 8.590], ["M9", 70.080, 14.590], ["M9", 70.080, 20.590], ["M9", 130.080, 8.590], ["M9", 130.080, 14.590], ["M9", 130.080, 20.590], ["M9", 118.080, 8.590], ["M9", 118.080, 14.590], ["M9", 118.080, 20.590], ["M9", 178.080, 8.590], ["M9", 178.080, 14.590], ["M9", 178.080, 20.590], ["M9", 166.080, 8.590], ["M9", 166.080, 14.590], ["M9", 166.080, 20.590], ["M9", 226.080, 8.590], ["M9", 226.080, 14.590], ["M9", 226.080, 20.590], ["M9", 274.080, 8.590], ["M9", 274.080, 14.590], ["M9", 274.080, 20.590], ["M9", 322.080, 8.590], ["M9", 322.080, 14.590], ["M9", 322.080, 20.590], ["M9", 370.080, 8.590], ["M9", 370.080, 14.590], ["M9", 370.080, 20.590], ["M9", 430.080, 8.590], ["M9", 430.080, 14.590], ["M9", 430.080, 20.590], ["M9", 418.080, 8.590], ["M9", 418.080, 14.590], ["M9", 418.080, 20.590], ["M9", 22.080, 58.590], ["M9", 22.080, 64.590], ["M9", 22.080, 70.590], ["M9", 70.080, 58.590], ["M9", 70.080, 64.590], ["M9", 70.080, 70.590], ["M9", 130.080, 58.590], ["M9", 130.080, 64.590], ["M9", 130.080, 70.590], ["M9", 118.080, 58.590], ["M9", 118.080, 64.590], ["M9", 118.080, 70.590], ["M9", 178.080, 58.590], ["M9", 178.080, 64.590], ["M9", 178.080, 70.590], ["M9", 166.080, 58.590], ["M9", 166.080, 64.590], ["M9", 166.080, 70.590], ["M9", 226.080, 58.590], ["M9", 226.080, 64.590], ["M9", 226.080, 70.590], ["M9", 274.080, 58.590], ["M9", 274.080, 64.590], ["M9", 274.080, 70.590], ["M9", 322.080, 58.590], ["M9", 322.080, 64.590], ["M9", 322.080, 70.590], ["M9", 370.080, 58.590], ["M9", 370.080, 64.590], ["M9", 370.080, 70.590], ["M9", 430.080, 58.590], ["M9", 430.080, 64.590], ["M9", 430.080, 70.590], ["M9", 418.080, 58.590], ["M9", 418.080, 64.590], ["M9", 418.080, 70.590], ["M9", 22.080, 108.590], ["M9", 22.080, 114.590], ["M9", 22.080, 120.590], ["M9", 70.080, 108.590], ["M9", 70.080, 114.590], ["M9", 70.080, 120.590], ["M9", 130.080, 108.590], ["M9", 130.080, 114.590], ["M9", 130.080, 120.590], ["M9", 118.080, 108.590], ["M9", 118.080, 114.590], ["M9", 118.080, 120.590], ["M9", 178.080, 108.590], ["M9", 178.080, 114.590], ["M9", 178.080, 120.590], ["M9", 166.080, 108.590], ["M9", 166.080, 114.590], ["M9", 166.080, 120.590], ["M9", 226.080, 108.590], ["M9", 226.080, 114.590], ["M9", 226.080, 120.590], ["M9", 274.080, 108.590], ["M9", 274.080, 114.590], ["M9", 274.080, 120.590], ["M9", 322.080, 108.590], ["M9", 322.080, 114.590], ["M9", 322.080, 120.590], ["M9", 370.080, 108.590], ["M9", 370.080, 114.590], ["M9", 370.080, 120.590], ["M9", 430.080, 108.590], ["M9", 430.080, 114.590], ["M9", 430.080, 120.590], ["M9", 418.080, 108.590], ["M9", 418.080, 114.590], ["M9", 418.080, 120.590], ["M9", 22.080, 158.590], ["M9", 22.080, 164.590], ["M9", 22.080, 170.590], ["M9", 70.080, 158.590], ["M9", 70.080, 164.590], ["M9", 70.080, 170.590], ["M9", 130.080, 158.590], ["M9", 130.080, 164.590], ["M9", 130.080, 170.590], ["M9", 118.080, 158.590], ["M9", 118.080, 164.590], ["M9", 118.080, 170.590], ["M9", 178.080, 158.590], ["M9", 178.080, 164.590], ["M9", 178.080, 170.590], ["M9", 166.080, 158.590], ["M9", 166.080, 164.590], ["M9", 166.080, 170.590], ["M9", 226.080, 158.590], ["M9", 226.080, 164.590], ["M9", 226.080, 170.590], ["M9", 274.080, 158.590], ["M9", 274.080, 164.590], ["M9", 274.080, 170.590], ["M9", 322.080, 158.590], ["M9", 322.080, 164.590], ["M9", 322.080, 170.590], ["M9", 370.080, 158.590], ["M9", 370.080, 164.590], ["M9", 370.080, 170.590], ["M9", 430.080, 158.590], ["M9", 430.080, 164.590], ["M9", 430.080, 170.590], ["M9", 418.080, 158.590], ["M9", 418.080, 164.590], ["M9", 418.080, 170.590], ["M9", 22.080, 208.590], ["M9", 22.080, 214.590], ["M9", 22.080, 220.590], ["M9", 70.080, 208.590], ["M9", 70.080, 214.590], ["M9", 70.080, 220.590], ["M9", 130.080, 208.590], ["M9", 130.080, 214.590], ["M9", 130.080, 220.590], ["M9", 118.080, 208.590], ["M9", 118.080, 214.590], ["M9", 118.080, 220.590], ["M9", 178.080, 208.590], ["M9", 178.080, 214.590], ["M9", 178.080, 220.590], ["M9", 166.080, 208.590], ["M9", 166.080, 214.590], ["M9", 166.080, 220.590], ["M9", 226.080, 208.590], ["M9", 226.080, 214.590], ["M9", 226.080, 220.590], ["M9", 274.080, 208.590], ["M9", 274.080, 214.590], ["M9", 274.080, 220.590], ["M9", 322.080, 208.590], ["M9", 322.080, 214.590], ["M9", 322.080, 220.590], ["M9", 370.080, 208.590], ["M9", 370.080, 214.590], ["M9", 370.080, 220.590], ["M9", 430.080, 208.590], ["M9", 430.080, 214.590], ["M9", 430.080, 220.590], ["M9", 418.080, 208.590], ["M9", 418.080, 214.590], ["M9", 418.080, 220.590], ["M9", 22.080, 258.590], ["M9", 22.080, 264.590], ["M9", 22.080, 270.590], ["M9", 70.080, 258.590], ["M9", 70.080, 264.590], ["M9", 70.080, 270.590], ["M9", 130.080, 258.590], ["M9", 130.080, 264.590], ["M9", 130.080, 270.590], ["M9", 118.080, 258.590], ["M9", 118.080, 264.590], ["M9", 118.080, 270.590], ["M9", 178.080, 258.590], ["M9", 178.080, 264.590], ["M9", 178.080, 270.590], ["M9", 166.080, 258.590], ["M9", 166.080, 264.590], ["M9", 166.080, 270.590], ["M9", 226.080, 258.590], ["M9", 226.080, 264.590], ["M9", 226.080, 270.590], ["M9", 274.080, 258.590], ["M9", 274.080, 264.590], ["M9", 274.080, 270.590], ["M9", 322.080, 258.590], ["M9", 322.080, 264.590], ["M9", 322.080, 270.590], ["M9", 370.080, 258.590], ["M9", 370.080, 264.590], ["M9", 370.080, 270.590], ["M9", 430.080, 258.590], ["M9", 430.080, 264.590], ["M9", 430.080, 270.590], ["M9", 418.080, 258.590], ["M9", 418.080, 264.590], ["M9", 418.080, 270.590]]
sources.VSS = [["M9", 52.080, 8.590], ["M9", 52.080, 14.590], ["M9", 52.080, 20.590], ["M9", 100.080, 8.590], ["M9", 100.080, 14.590], ["M9", 100.080, 20.590], ["M9", 148.080, 8.590], ["M9", 148.080, 14.590], ["M9", 148.080, 20.590], ["M9", 196.080, 8.590], ["M9", 196.080, 14.590], ["M9", 196.080, 20.590], ["M9", 256.080, 8.590], ["M9", 256.080, 14.590], ["M9", 256.080, 20.590], ["M9", 244.080, 8.590], ["M9", 244.080, 14.590], ["M9", 244.080, 20.590], ["M9", 304.080, 8.590], ["M9", 304.080, 14.590], ["M9", 304.080, 20.590], ["M9", 292.080, 8.590], ["M9", 292.080, 14.590], ["M9", 292.080, 20.590], ["M9", 352.080, 8.590], ["M9", 352.080, 14.590], ["M9", 352.080, 20.590], ["M9", 400.080, 8.590], ["M9", 400.080, 14.590], ["M9", 400.080, 20.590], ["M9", 52.080, 58.590], ["M9", 52.080, 64.590], ["M9", 52.080, 70.590], ["M9", 100.080, 58.590], ["M9", 100.080, 64.590], ["M9", 100.080, 70.590], ["M9", 148.080, 58.590], ["M9", 148.080, 64.590], ["M9", 148.080, 70.590], ["M9", 196.080, 58.590], ["M9", 196.080, 64.590], ["M9", 196.080, 70.590], ["M9", 256.080, 58.590], ["M9", 256.080, 64.590], ["M9", 256.080, 70.590], ["M9", 244.080, 58.590], ["M9", 244.080, 64.590], ["M9", 244.080, 70.590], ["M9", 304.080, 58.590], ["M9", 304.080, 64.590], ["M9", 304.080, 70.590], ["M9", 292.080, 58.590], ["M9", 292.080, 64.590], ["M9", 292.080, 70.590], ["M9", 352.080, 58.590], ["M9", 352.080, 64.590], ["M9", 352.080, 70.590], ["M9", 400.080, 58.590], ["M9", 400.080, 64.590], ["M9", 400.080, 70.590], ["M9", 52.080, 108.590], ["M9", 52.080, 114.590], ["M9", 52.080, 120.590], ["M9", 100.080, 108.590], ["M9", 100.080, 114.590], ["M9", 100.080, 120.590], ["M9", 148.080, 108.590], ["M9", 148.080, 114.590], ["M9", 148.080, 120.590], ["M9", 196.080, 108.590], ["M9", 196.080, 114.590], ["M9", 196.080, 120.590], ["M9", 256.080, 108.590], ["M9", 256.080, 114.590], ["M9", 256.080, 120.590], ["M9", 244.080, 108.590], ["M9", 244.080, 114.590], ["M9", 244.080, 120.590], ["M9", 304.080, 108.590], ["M9", 304.080, 114.590], ["M9", 304.080, 120.590], ["M9", 292.080, 108.590], ["M9", 292.080, 114.590], ["M9", 292.080, 120.590], ["M9", 352.080, 108.590], ["M9", 352.080, 114.590], ["M9", 352.080, 120.590], ["M9", 400.080, 108.590], ["M9", 400.080, 114.590], ["M9", 400.080, 120.590], ["M9", 52.080, 158.590], ["M9", 52.080, 164.590], ["M9", 52.080, 170.590], ["M9", 100.080, 158.590], ["M9", 100.080, 164.590], ["M9", 100.080, 170.590], ["M9", 148.080, 158.590], ["M9", 148.080, 164.590], ["M9", 148.080, 170.590], ["M9", 196.080, 158.590], ["M9", 196.080, 164.590], ["M9", 196.080, 170.590], ["M9", 256.080, 158.590], ["M9", 256.080, 164.590], ["M9", 256.080, 170.590], ["M9", 244.080, 158.590], ["M9", 244.080, 164.590], ["M9", 244.080, 170.590], ["M9", 304.080, 158.590], ["M9", 304.080, 164.590], ["M9", 304.080, 170.590], ["M9", 292.080, 158.590], ["M9", 292.080, 164.590], ["M9", 292.080, 170.590], ["M9", 352.080, 158.590], ["M9", 352.080, 164.590], ["M9", 352.080, 170.590], ["M9", 400.080, 158.590], ["M9", 400.080, 164.590], ["M9", 400.080, 170.590], ["M9", 52.080, 208.590], ["M9", 52.080, 214.590], ["M9", 52.080, 220.590], ["M9", 100.080, 208.590], ["M9", 100.080, 214.590], ["M9", 100.080, 220.590], ["M9", 148.080, 208.590], ["M9", 148.080, 214.590], ["M9", 148.080, 220.590], ["M9", 196.080, 208.590], ["M9", 196.080, 214.590], ["M9", 196.080, 220.590], ["M9", 256.080, 208.590], ["M9", 256.080, 214.590], ["M9", 256.080, 220.590], ["M9", 244.080, 208.590], ["M9", 244.080, 214.590], ["M9", 244.080, 220.590], ["M9", 304.080, 208.590], ["M9", 304.080, 214.590], ["M9", 304.080, 220.590], ["M9", 292.080, 208.590], ["M9", 292.080, 214.590], ["M9", 292.080, 220.590], ["M9", 352.080, 208.590], ["M9", 352.080, 214.590], ["M9", 352.080, 220.590], ["M9", 400.080, 208.590], ["M9", 400.080, 214.590], ["M9", 400.080, 220.590], ["M9", 52.080, 258.590], ["M9", 52.080, 264.590], ["M9", 52.080, 270.590], ["M9", 100.080, 258.590], ["M9", 100.080, 264.590], ["M9", 100.080, 270.590], ["M9", 148.080, 258.590], ["M9", 148.080, 264.590], ["M9", 148.080, 270.590], ["M9", 196.080, 258.590], ["M9", 196.080, 264.590], ["M9", 196.080, 270.590], ["M9", 256.080, 258.590], ["M9", 256.080, 264.590], ["M9", 256.080, 270.590], ["M9", 244.080, 258.590], ["M9", 244.080, 264.590], ["M9", 244.080, 270.590], ["M9", 304.080, 258.590], ["M9", 304.080, 264.590], ["M9", 304.080, 270.590], ["M9", 292.080, 258.590], ["M9", 292.080, 264.590], ["M9", 292.080, 270.590], ["M9", 352.080, 258.590], ["M9", 352.080, 264.590], ["M9", 352.080, 270.590], ["M9", 400.080, 258.590], ["M9", 400.080, 264.590], ["M9", 400.080, 270.590]]
