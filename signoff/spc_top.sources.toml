# bump feed points of spc_top on M9, written by flow/spc_top/grid.tcl
# (build/spc_top/power_sources.toml) and copied here by make top-sources
[power]
sources.VDD = [["M9", 22.080, 3.190], ["M9", 22.080, 9.190], ["M9", 22.080, 15.190], ["M9", 70.080, 3.190], ["M9", 70.080, 9.190], ["M9", 70.080, 15.190], ["M9", 130.080, 3.190], ["M9", 130.080, 9.190], ["M9", 130.080, 15.190], ["M9", 118.080, 3.190], ["M9", 118.080, 9.190], ["M9", 118.080, 15.190], ["M9", 178.080, 3.190], ["M9", 178.080, 9.190], ["M9", 178.080, 15.190], ["M9", 166.080, 3.190], ["M9", 166.080, 9.190], ["M9", 166.080, 15.190], ["M9", 226.080, 3.190], ["M9", 226.080, 9.190], ["M9", 226.080, 15.190], ["M9", 274.080, 3.190], ["M9", 274.080, 9.190], ["M9", 274.080, 15.190], ["M9", 322.080, 3.190], ["M9", 322.080, 9.190], ["M9", 322.080, 15.190], ["M9", 370.080, 3.190], ["M9", 370.080, 9.190], ["M9", 370.080, 15.190], ["M9", 430.080, 3.190], ["M9", 430.080, 9.190], ["M9", 430.080, 15.190], ["M9", 418.080, 3.190], ["M9", 418.080, 9.190], ["M9", 418.080, 15.190], ["M9", 22.080, 53.190], ["M9", 22.080, 59.190], ["M9", 22.080, 65.190], ["M9", 70.080, 53.190], ["M9", 70.080, 59.190], ["M9", 70.080, 65.190], ["M9", 130.080, 53.190], ["M9", 130.080, 59.190], ["M9", 130.080, 65.190], ["M9", 118.080, 53.190], ["M9", 118.080, 59.190], ["M9", 118.080, 65.190], ["M9", 178.080, 53.190], ["M9", 178.080, 59.190], ["M9", 178.080, 65.190], ["M9", 166.080, 53.190], ["M9", 166.080, 59.190], ["M9", 166.080, 65.190], ["M9", 226.080, 53.190], ["M9", 226.080, 59.190], ["M9", 226.080, 65.190], ["M9", 274.080, 53.190], ["M9", 274.080, 59.190], ["M9", 274.080, 65.190], ["M9", 322.080, 53.190], ["M9", 322.080, 59.190], ["M9", 322.080, 65.190], ["M9", 370.080, 53.190], ["M9", 370.080, 59.190], ["M9", 370.080, 65.190], ["M9", 430.080, 53.190], ["M9", 430.080, 59.190], ["M9", 430.080, 65.190], ["M9", 418.080, 53.190], ["M9", 418.080, 59.190], ["M9", 418.080, 65.190], ["M9", 22.080, 103.190], ["M9", 22.080, 109.190], ["M9", 22.080, 115.190], ["M9", 70.080, 103.190], ["M9", 70.080, 109.190], ["M9", 70.080, 115.190], ["M9", 130.080, 103.190], ["M9", 130.080, 109.190], ["M9", 130.080, 115.190], ["M9", 118.080, 103.190], ["M9", 118.080, 109.190], ["M9", 118.080, 115.190], ["M9", 178.080, 103.190], ["M9", 178.080, 109.190], ["M9", 178.080, 115.190], ["M9", 166.080, 103.190], ["M9", 166.080, 109.190], ["M9", 166.080, 115.190], ["M9", 226.080, 103.190], ["M9", 226.080, 109.190], ["M9", 226.080, 115.190], ["M9", 274.080, 103.190], ["M9", 274.080, 109.190], ["M9", 274.080, 115.190], ["M9", 322.080, 103.190], ["M9", 322.080, 109.190], ["M9", 322.080, 115.190], ["M9", 370.080, 103.190], ["M9", 370.080, 109.190], ["M9", 370.080, 115.190], ["M9", 430.080, 103.190], ["M9", 430.080, 109.190], ["M9", 430.080, 115.190], ["M9", 418.080, 103.190], ["M9", 418.080, 109.190], ["M9", 418.080, 115.190], ["M9", 22.080, 153.190], ["M9", 22.080, 159.190], ["M9", 22.080, 165.190], ["M9", 70.080, 153.190], ["M9", 70.080, 159.190], ["M9", 70.080, 165.190], ["M9", 130.080, 153.190], ["M9", 130.080, 159.190], ["M9", 130.080, 165.190], ["M9", 118.080, 153.190], ["M9", 118.080, 159.190], ["M9", 118.080, 165.190], ["M9", 178.080, 153.190], ["M9", 178.080, 159.190], ["M9", 178.080, 165.190], ["M9", 166.080, 153.190], ["M9", 166.080, 159.190], ["M9", 166.080, 165.190], ["M9", 226.080, 153.190], ["M9", 226.080, 159.190], ["M9", 226.080, 165.190], ["M9", 274.080, 153.190], ["M9", 274.080, 159.190], ["M9", 274.080, 165.190], ["M9", 322.080, 153.190], ["M9", 322.080, 159.190], ["M9", 322.080, 165.190], ["M9", 370.080, 153.190], ["M9", 370.080, 159.190], ["M9", 370.080, 165.190], ["M9", 430.080, 153.190], ["M9", 430.080, 159.190], ["M9", 430.080, 165.190], ["M9", 418.080, 153.190], ["M9", 418.080, 159.190], ["M9", 418.080, 165.190], ["M9", 22.080, 203.190], ["M9", 22.080, 209.190], ["M9", 22.080, 215.190], ["M9", 70.080, 203.190], ["M9", 70.080, 209.190], ["M9", 70.080, 215.190], ["M9", 130.080, 203.190], ["M9", 130.080, 209.190], ["M9", 130.080, 215.190], ["M9", 118.080, 203.190], ["M9", 118.080, 209.190], ["M9", 118.080, 215.190], ["M9", 178.080, 203.190], ["M9", 178.080, 209.190], ["M9", 178.080, 215.190], ["M9", 166.080, 203.190], ["M9", 166.080, 209.190], ["M9", 166.080, 215.190], ["M9", 226.080, 203.190], ["M9", 226.080, 209.190], ["M9", 226.080, 215.190], ["M9", 274.080, 203.190], ["M9", 274.080, 209.190], ["M9", 274.080, 215.190], ["M9", 322.080, 203.190], ["M9", 322.080, 209.190], ["M9", 322.080, 215.190], ["M9", 370.080, 203.190], ["M9", 370.080, 209.190], ["M9", 370.080, 215.190], ["M9", 430.080, 203.190], ["M9", 430.080, 209.190], ["M9", 430.080, 215.190], ["M9", 418.080, 203.190], ["M9", 418.080, 209.190], ["M9", 418.080, 215.190], ["M9", 22.080, 253.190], ["M9", 22.080, 259.190], ["M9", 22.080, 265.190], ["M9", 70.080, 253.190], ["M9", 70.080, 259.190], ["M9", 70.080, 265.190], ["M9", 130.080, 253.190], ["M9", 130.080, 259.190], ["M9", 130.080, 265.190], ["M9", 118.080, 253.190], ["M9", 118.080, 259.190], ["M9", 118.080, 265.190], ["M9", 178.080, 253.190], ["M9", 178.080, 259.190], ["M9", 178.080, 265.190], ["M9", 166.080, 253.190], ["M9", 166.080, 259.190], ["M9", 166.080, 265.190], ["M9", 226.080, 253.190], ["M9", 226.080, 259.190], ["M9", 226.080, 265.190], ["M9", 274.080, 253.190], ["M9", 274.080, 259.190], ["M9", 274.080, 265.190], ["M9", 322.080, 253.190], ["M9", 322.080, 259.190], ["M9", 322.080, 265.190], ["M9", 370.080, 253.190], ["M9", 370.080, 259.190], ["M9", 370.080, 265.190], ["M9", 430.080, 253.190], ["M9", 430.080, 259.190], ["M9", 430.080, 265.190], ["M9", 418.080, 253.190], ["M9", 418.080, 259.190], ["M9", 418.080, 265.190]]
sources.VSS = [["M9", 52.080, 3.190], ["M9", 52.080, 9.190], ["M9", 52.080, 15.190], ["M9", 100.080, 3.190], ["M9", 100.080, 9.190], ["M9", 100.080, 15.190], ["M9", 148.080, 3.190], ["M9", 148.080, 9.190], ["M9", 148.080, 15.190], ["M9", 196.080, 3.190], ["M9", 196.080, 9.190], ["M9", 196.080, 15.190], ["M9", 256.080, 3.190], ["M9", 256.080, 9.190], ["M9", 256.080, 15.190], ["M9", 244.080, 3.190], ["M9", 244.080, 9.190], ["M9", 244.080, 15.190], ["M9", 304.080, 3.190], ["M9", 304.080, 9.190], ["M9", 304.080, 15.190], ["M9", 292.080, 3.190], ["M9", 292.080, 9.190], ["M9", 292.080, 15.190], ["M9", 352.080, 3.190], ["M9", 352.080, 9.190], ["M9", 352.080, 15.190], ["M9", 400.080, 3.190], ["M9", 400.080, 9.190], ["M9", 400.080, 15.190], ["M9", 52.080, 53.190], ["M9", 52.080, 59.190], ["M9", 52.080, 65.190], ["M9", 100.080, 53.190], ["M9", 100.080, 59.190], ["M9", 100.080, 65.190], ["M9", 148.080, 53.190], ["M9", 148.080, 59.190], ["M9", 148.080, 65.190], ["M9", 196.080, 53.190], ["M9", 196.080, 59.190], ["M9", 196.080, 65.190], ["M9", 256.080, 53.190], ["M9", 256.080, 59.190], ["M9", 256.080, 65.190], ["M9", 244.080, 53.190], ["M9", 244.080, 59.190], ["M9", 244.080, 65.190], ["M9", 304.080, 53.190], ["M9", 304.080, 59.190], ["M9", 304.080, 65.190], ["M9", 292.080, 53.190], ["M9", 292.080, 59.190], ["M9", 292.080, 65.190], ["M9", 352.080, 53.190], ["M9", 352.080, 59.190], ["M9", 352.080, 65.190], ["M9", 400.080, 53.190], ["M9", 400.080, 59.190], ["M9", 400.080, 65.190], ["M9", 52.080, 103.190], ["M9", 52.080, 109.190], ["M9", 52.080, 115.190], ["M9", 100.080, 103.190], ["M9", 100.080, 109.190], ["M9", 100.080, 115.190], ["M9", 148.080, 103.190], ["M9", 148.080, 109.190], ["M9", 148.080, 115.190], ["M9", 196.080, 103.190], ["M9", 196.080, 109.190], ["M9", 196.080, 115.190], ["M9", 256.080, 103.190], ["M9", 256.080, 109.190], ["M9", 256.080, 115.190], ["M9", 244.080, 103.190], ["M9", 244.080, 109.190], ["M9", 244.080, 115.190], ["M9", 304.080, 103.190], ["M9", 304.080, 109.190], ["M9", 304.080, 115.190], ["M9", 292.080, 103.190], ["M9", 292.080, 109.190], ["M9", 292.080, 115.190], ["M9", 352.080, 103.190], ["M9", 352.080, 109.190], ["M9", 352.080, 115.190], ["M9", 400.080, 103.190], ["M9", 400.080, 109.190], ["M9", 400.080, 115.190], ["M9", 52.080, 153.190], ["M9", 52.080, 159.190], ["M9", 52.080, 165.190], ["M9", 100.080, 153.190], ["M9", 100.080, 159.190], ["M9", 100.080, 165.190], ["M9", 148.080, 153.190], ["M9", 148.080, 159.190], ["M9", 148.080, 165.190], ["M9", 196.080, 153.190], ["M9", 196.080, 159.190], ["M9", 196.080, 165.190], ["M9", 256.080, 153.190], ["M9", 256.080, 159.190], ["M9", 256.080, 165.190], ["M9", 244.080, 153.190], ["M9", 244.080, 159.190], ["M9", 244.080, 165.190], ["M9", 304.080, 153.190], ["M9", 304.080, 159.190], ["M9", 304.080, 165.190], ["M9", 292.080, 153.190], ["M9", 292.080, 159.190], ["M9", 292.080, 165.190], ["M9", 352.080, 153.190], ["M9", 352.080, 159.190], ["M9", 352.080, 165.190], ["M9", 400.080, 153.190], ["M9", 400.080, 159.190], ["M9", 400.080, 165.190], ["M9", 52.080, 203.190], ["M9", 52.080, 209.190], ["M9", 52.080, 215.190], ["M9", 100.080, 203.190], ["M9", 100.080, 209.190], ["M9", 100.080, 215.190], ["M9", 148.080, 203.190], ["M9", 148.080, 209.190], ["M9", 148.080, 215.190], ["M9", 196.080, 203.190], ["M9", 196.080, 209.190], ["M9", 196.080, 215.190], ["M9", 256.080, 203.190], ["M9", 256.080, 209.190], ["M9", 256.080, 215.190], ["M9", 244.080, 203.190], ["M9", 244.080, 209.190], ["M9", 244.080, 215.190], ["M9", 304.080, 203.190], ["M9", 304.080, 209.190], ["M9", 304.080, 215.190], ["M9", 292.080, 203.190], ["M9", 292.080, 209.190], ["M9", 292.080, 215.190], ["M9", 352.080, 203.190], ["M9", 352.080, 209.190], ["M9", 352.080, 215.190], ["M9", 400.080, 203.190], ["M9", 400.080, 209.190], ["M9", 400.080, 215.190], ["M9", 52.080, 253.190], ["M9", 52.080, 259.190], ["M9", 52.080, 265.190], ["M9", 100.080, 253.190], ["M9", 100.080, 259.190], ["M9", 100.080, 265.190], ["M9", 148.080, 253.190], ["M9", 148.080, 259.190], ["M9", 148.080, 265.190], ["M9", 196.080, 253.190], ["M9", 196.080, 259.190], ["M9", 196.080, 265.190], ["M9", 256.080, 253.190], ["M9", 256.080, 259.190], ["M9", 256.080, 265.190], ["M9", 244.080, 253.190], ["M9", 244.080, 259.190], ["M9", 244.080, 265.190], ["M9", 304.080, 253.190], ["M9", 304.080, 259.190], ["M9", 304.080, 265.190], ["M9", 292.080, 253.190], ["M9", 292.080, 259.190], ["M9", 292.080, 265.190], ["M9", 352.080, 253.190], ["M9", 352.080, 259.190], ["M9", 352.080, 265.190], ["M9", 400.080, 253.190], ["M9", 400.080, 259.190], ["M9", 400.080, 265.190]]
