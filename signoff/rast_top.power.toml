# written by flow/top/power.tcl: 378 bumps, 16.0 um square, 25.0 um checkerboard
[power]
sources.VDD = [
    ["M9", 7.527, 7.400],
    ["M9", 7.527, 13.400],
    ["M9", 7.527, 19.400],
    ["M9", 57.527, 7.400],
    ["M9", 57.527, 13.400],
    ["M9", 57.527, 19.400],
    ["M9", 107.527, 7.400],
    ["M9", 107.527, 13.400],
    ["M9", 107.527, 19.400],
    ["M9", 157.527, 7.400],
    ["M9", 157.527, 13.400],
    ["M9", 157.527, 19.400],
    ["M9", 207.527, 7.400],
    ["M9", 207.527, 13.400],
    ["M9", 207.527, 19.400],
    ["M9", 257.527, 7.400],
    ["M9", 257.527, 13.400],
    ["M9", 257.527, 19.400],
    ["M9", 307.527, 7.400],
    ["M9", 307.527, 13.400],
    ["M9", 307.527, 19.400],
    ["M9", 357.527, 7.400],
    ["M9", 357.527, 13.400],
    ["M9", 357.527, 19.400],
    ["M9", 407.527, 7.400],
    ["M9", 407.527, 13.400],
    ["M9", 407.527, 19.400],
    ["M9", 457.527, 7.400],
    ["M9", 457.527, 13.400],
    ["M9", 457.527, 19.400],
    ["M9", 507.527, 7.400],
    ["M9", 507.527, 13.400],
    ["M9", 507.527, 19.400],
    ["M9", 557.527, 7.400],
    ["M9", 557.527, 13.400],
    ["M9", 557.527, 19.400],
    ["M9", 607.527, 7.400],
    ["M9", 607.527, 13.400],
    ["M9", 607.527, 19.400],
    ["M9", 657.527, 7.400],
    ["M9", 657.527, 13.400],
    ["M9", 657.527, 19.400],
    ["M9", 707.527, 7.400],
    ["M9", 707.527, 13.400],
    ["M9", 707.527, 19.400],
    ["M9", 757.527, 7.400],
    ["M9", 757.527, 13.400],
    ["M9", 757.527, 19.400],
    ["M9", 807.527, 7.400],
    ["M9", 807.527, 13.400],
    ["M9", 807.527, 19.400],
    ["M9", 857.527, 7.400],
    ["M9", 857.527, 13.400],
    ["M9", 857.527, 19.400],
    ["M9", 907.527, 7.400],
    ["M9", 907.527, 13.400],
    ["M9", 907.527, 19.400],
    ["M9", 957.527, 7.400],
    ["M9", 957.527, 13.400],
    ["M9", 957.527, 19.400],
    ["M9", 1007.527, 7.400],
    ["M9", 1007.527, 13.400],
    ["M9", 1007.527, 19.400],
    ["M9", 32.527, 32.400],
    ["M9", 32.527, 38.400],
    ["M9", 32.527, 44.400],
    ["M9", 82.527, 32.400],
    ["M9", 82.527, 38.400],
    ["M9", 82.527, 44.400],
    ["M9", 132.527, 32.400],
    ["M9", 132.527, 38.400],
    ["M9", 132.527, 44.400],
    ["M9", 182.527, 32.400],
    ["M9", 182.527, 38.400],
    ["M9", 182.527, 44.400],
    ["M9", 232.527, 32.400],
    ["M9", 232.527, 38.400],
    ["M9", 232.527, 44.400],
    ["M9", 282.527, 32.400],
    ["M9", 282.527, 38.400],
    ["M9", 282.527, 44.400],
    ["M9", 332.527, 32.400],
    ["M9", 332.527, 38.400],
    ["M9", 332.527, 44.400],
    ["M9", 382.527, 32.400],
    ["M9", 382.527, 38.400],
    ["M9", 382.527, 44.400],
    ["M9", 432.527, 32.400],
    ["M9", 432.527, 38.400],
    ["M9", 432.527, 44.400],
    ["M9", 482.527, 32.400],
    ["M9", 482.527, 38.400],
    ["M9", 482.527, 44.400],
    ["M9", 532.527, 32.400],
    ["M9", 532.527, 38.400],
    ["M9", 532.527, 44.400],
    ["M9", 582.527, 32.400],
    ["M9", 582.527, 38.400],
    ["M9", 582.527, 44.400],
    ["M9", 632.527, 32.400],
    ["M9", 632.527, 38.400],
    ["M9", 632.527, 44.400],
    ["M9", 682.527, 32.400],
    ["M9", 682.527, 38.400],
    ["M9", 682.527, 44.400],
    ["M9", 732.527, 32.400],
    ["M9", 732.527, 38.400],
    ["M9", 732.527, 44.400],
    ["M9", 782.527, 32.400],
    ["M9", 782.527, 38.400],
    ["M9", 782.527, 44.400],
    ["M9", 832.527, 32.400],
    ["M9", 832.527, 38.400],
    ["M9", 832.527, 44.400],
    ["M9", 882.527, 32.400],
    ["M9", 882.527, 38.400],
    ["M9", 882.527, 44.400],
    ["M9", 932.527, 32.400],
    ["M9", 932.527, 38.400],
    ["M9", 932.527, 44.400],
    ["M9", 982.527, 32.400],
    ["M9", 982.527, 38.400],
    ["M9", 982.527, 44.400],
    ["M9", 1032.527, 32.400],
    ["M9", 1032.527, 38.400],
    ["M9", 1032.527, 44.400],
    ["M9", 7.527, 57.400],
    ["M9", 7.527, 63.400],
    ["M9", 7.527, 69.400],
    ["M9", 57.527, 57.400],
    ["M9", 57.527, 63.400],
    ["M9", 57.527, 69.400],
    ["M9", 107.527, 57.400],
    ["M9", 107.527, 63.400],
    ["M9", 107.527, 69.400],
    ["M9", 157.527, 57.400],
    ["M9", 157.527, 63.400],
    ["M9", 157.527, 69.400],
    ["M9", 207.527, 57.400],
    ["M9", 207.527, 63.400],
    ["M9", 207.527, 69.400],
    ["M9", 257.527, 57.400],
    ["M9", 257.527, 63.400],
    ["M9", 257.527, 69.400],
    ["M9", 307.527, 57.400],
    ["M9", 307.527, 63.400],
    ["M9", 307.527, 69.400],
    ["M9", 357.527, 57.400],
    ["M9", 357.527, 63.400],
    ["M9", 357.527, 69.400],
    ["M9", 407.527, 57.400],
    ["M9", 407.527, 63.400],
    ["M9", 407.527, 69.400],
    ["M9", 457.527, 57.400],
    ["M9", 457.527, 63.400],
    ["M9", 457.527, 69.400],
    ["M9", 507.527, 57.400],
    ["M9", 507.527, 63.400],
    ["M9", 507.527, 69.400],
    ["M9", 557.527, 57.400],
    ["M9", 557.527, 63.400],
    ["M9", 557.527, 69.400],
    ["M9", 607.527, 57.400],
    ["M9", 607.527, 63.400],
    ["M9", 607.527, 69.400],
    ["M9", 657.527, 57.400],
    ["M9", 657.527, 63.400],
    ["M9", 657.527, 69.400],
    ["M9", 707.527, 57.400],
    ["M9", 707.527, 63.400],
    ["M9", 707.527, 69.400],
    ["M9", 757.527, 57.400],
    ["M9", 757.527, 63.400],
    ["M9", 757.527, 69.400],
    ["M9", 807.527, 57.400],
    ["M9", 807.527, 63.400],
    ["M9", 807.527, 69.400],
    ["M9", 857.527, 57.400],
    ["M9", 857.527, 63.400],
    ["M9", 857.527, 69.400],
    ["M9", 907.527, 57.400],
    ["M9", 907.527, 63.400],
    ["M9", 907.527, 69.400],
    ["M9", 957.527, 57.400],
    ["M9", 957.527, 63.400],
    ["M9", 957.527, 69.400],
    ["M9", 1007.527, 57.400],
    ["M9", 1007.527, 63.400],
    ["M9", 1007.527, 69.400],
    ["M9", 32.527, 82.400],
    ["M9", 32.527, 88.400],
    ["M9", 32.527, 94.400],
    ["M9", 82.527, 82.400],
    ["M9", 82.527, 88.400],
    ["M9", 82.527, 94.400],
    ["M9", 132.527, 82.400],
    ["M9", 132.527, 88.400],
    ["M9", 132.527, 94.400],
    ["M9", 182.527, 82.400],
    ["M9", 182.527, 88.400],
    ["M9", 182.527, 94.400],
    ["M9", 232.527, 82.400],
    ["M9", 232.527, 88.400],
    ["M9", 232.527, 94.400],
    ["M9", 282.527, 82.400],
    ["M9", 282.527, 88.400],
    ["M9", 282.527, 94.400],
    ["M9", 332.527, 82.400],
    ["M9", 332.527, 88.400],
    ["M9", 332.527, 94.400],
    ["M9", 382.527, 82.400],
    ["M9", 382.527, 88.400],
    ["M9", 382.527, 94.400],
    ["M9", 432.527, 82.400],
    ["M9", 432.527, 88.400],
    ["M9", 432.527, 94.400],
    ["M9", 482.527, 82.400],
    ["M9", 482.527, 88.400],
    ["M9", 482.527, 94.400],
    ["M9", 532.527, 82.400],
    ["M9", 532.527, 88.400],
    ["M9", 532.527, 94.400],
    ["M9", 582.527, 82.400],
    ["M9", 582.527, 88.400],
    ["M9", 582.527, 94.400],
    ["M9", 632.527, 82.400],
    ["M9", 632.527, 88.400],
    ["M9", 632.527, 94.400],
    ["M9", 682.527, 82.400],
    ["M9", 682.527, 88.400],
    ["M9", 682.527, 94.400],
    ["M9", 732.527, 82.400],
    ["M9", 732.527, 88.400],
    ["M9", 732.527, 94.400],
    ["M9", 782.527, 82.400],
    ["M9", 782.527, 88.400],
    ["M9", 782.527, 94.400],
    ["M9", 832.527, 82.400],
    ["M9", 832.527, 88.400],
    ["M9", 832.527, 94.400],
    ["M9", 882.527, 82.400],
    ["M9", 882.527, 88.400],
    ["M9", 882.527, 94.400],
    ["M9", 932.527, 82.400],
    ["M9", 932.527, 88.400],
    ["M9", 932.527, 94.400],
    ["M9", 982.527, 82.400],
    ["M9", 982.527, 88.400],
    ["M9", 982.527, 94.400],
    ["M9", 1032.527, 82.400],
    ["M9", 1032.527, 88.400],
    ["M9", 1032.527, 94.400],
    ["M9", 7.527, 107.400],
    ["M9", 7.527, 113.400],
    ["M9", 7.527, 119.400],
    ["M9", 57.527, 107.400],
    ["M9", 57.527, 113.400],
    ["M9", 57.527, 119.400],
    ["M9", 107.527, 107.400],
    ["M9", 107.527, 113.400],
    ["M9", 107.527, 119.400],
    ["M9", 157.527, 107.400],
    ["M9", 157.527, 113.400],
    ["M9", 157.527, 119.400],
    ["M9", 207.527, 107.400],
    ["M9", 207.527, 113.400],
    ["M9", 207.527, 119.400],
    ["M9", 257.527, 107.400],
    ["M9", 257.527, 113.400],
    ["M9", 257.527, 119.400],
    ["M9", 307.527, 107.400],
    ["M9", 307.527, 113.400],
    ["M9", 307.527, 119.400],
    ["M9", 357.527, 107.400],
    ["M9", 357.527, 113.400],
    ["M9", 357.527, 119.400],
    ["M9", 407.527, 107.400],
    ["M9", 407.527, 113.400],
    ["M9", 407.527, 119.400],
    ["M9", 457.527, 107.400],
    ["M9", 457.527, 113.400],
    ["M9", 457.527, 119.400],
    ["M9", 507.527, 107.400],
    ["M9", 507.527, 113.400],
    ["M9", 507.527, 119.400],
    ["M9", 557.527, 107.400],
    ["M9", 557.527, 113.400],
    ["M9", 557.527, 119.400],
    ["M9", 607.527, 107.400],
    ["M9", 607.527, 113.400],
    ["M9", 607.527, 119.400],
    ["M9", 657.527, 107.400],
    ["M9", 657.527, 113.400],
    ["M9", 657.527, 119.400],
    ["M9", 707.527, 107.400],
    ["M9", 707.527, 113.400],
    ["M9", 707.527, 119.400],
    ["M9", 757.527, 107.400],
    ["M9", 757.527, 113.400],
    ["M9", 757.527, 119.400],
    ["M9", 807.527, 107.400],
    ["M9", 807.527, 113.400],
    ["M9", 807.527, 119.400],
    ["M9", 857.527, 107.400],
    ["M9", 857.527, 113.400],
    ["M9", 857.527, 119.400],
    ["M9", 907.527, 107.400],
    ["M9", 907.527, 113.400],
    ["M9", 907.527, 119.400],
    ["M9", 957.527, 107.400],
    ["M9", 957.527, 113.400],
    ["M9", 957.527, 119.400],
    ["M9", 1007.527, 107.400],
    ["M9", 1007.527, 113.400],
    ["M9", 1007.527, 119.400],
    ["M9", 32.527, 132.400],
    ["M9", 32.527, 138.400],
    ["M9", 32.527, 144.400],
    ["M9", 82.527, 132.400],
    ["M9", 82.527, 138.400],
    ["M9", 82.527, 144.400],
    ["M9", 132.527, 132.400],
    ["M9", 132.527, 138.400],
    ["M9", 132.527, 144.400],
    ["M9", 182.527, 132.400],
    ["M9", 182.527, 138.400],
    ["M9", 182.527, 144.400],
    ["M9", 232.527, 132.400],
    ["M9", 232.527, 138.400],
    ["M9", 232.527, 144.400],
    ["M9", 282.527, 132.400],
    ["M9", 282.527, 138.400],
    ["M9", 282.527, 144.400],
    ["M9", 332.527, 132.400],
    ["M9", 332.527, 138.400],
    ["M9", 332.527, 144.400],
    ["M9", 382.527, 132.400],
    ["M9", 382.527, 138.400],
    ["M9", 382.527, 144.400],
    ["M9", 432.527, 132.400],
    ["M9", 432.527, 138.400],
    ["M9", 432.527, 144.400],
    ["M9", 482.527, 132.400],
    ["M9", 482.527, 138.400],
    ["M9", 482.527, 144.400],
    ["M9", 532.527, 132.400],
    ["M9", 532.527, 138.400],
    ["M9", 532.527, 144.400],
    ["M9", 582.527, 132.400],
    ["M9", 582.527, 138.400],
    ["M9", 582.527, 144.400],
    ["M9", 632.527, 132.400],
    ["M9", 632.527, 138.400],
    ["M9", 632.527, 144.400],
    ["M9", 682.527, 132.400],
    ["M9", 682.527, 138.400],
    ["M9", 682.527, 144.400],
    ["M9", 732.527, 132.400],
    ["M9", 732.527, 138.400],
    ["M9", 732.527, 144.400],
    ["M9", 782.527, 132.400],
    ["M9", 782.527, 138.400],
    ["M9", 782.527, 144.400],
    ["M9", 832.527, 132.400],
    ["M9", 832.527, 138.400],
    ["M9", 832.527, 144.400],
    ["M9", 882.527, 132.400],
    ["M9", 882.527, 138.400],
    ["M9", 882.527, 144.400],
    ["M9", 932.527, 132.400],
    ["M9", 932.527, 138.400],
    ["M9", 932.527, 144.400],
    ["M9", 982.527, 132.400],
    ["M9", 982.527, 138.400],
    ["M9", 982.527, 144.400],
    ["M9", 1032.527, 132.400],
    ["M9", 1032.527, 138.400],
    ["M9", 1032.527, 144.400],
    ["M9", 7.527, 157.400],
    ["M9", 7.527, 163.400],
    ["M9", 7.527, 169.400],
    ["M9", 57.527, 157.400],
    ["M9", 57.527, 163.400],
    ["M9", 57.527, 169.400],
    ["M9", 107.527, 157.400],
    ["M9", 107.527, 163.400],
    ["M9", 107.527, 169.400],
    ["M9", 157.527, 157.400],
    ["M9", 157.527, 163.400],
    ["M9", 157.527, 169.400],
    ["M9", 207.527, 157.400],
    ["M9", 207.527, 163.400],
    ["M9", 207.527, 169.400],
    ["M9", 257.527, 157.400],
    ["M9", 257.527, 163.400],
    ["M9", 257.527, 169.400],
    ["M9", 307.527, 157.400],
    ["M9", 307.527, 163.400],
    ["M9", 307.527, 169.400],
    ["M9", 357.527, 157.400],
    ["M9", 357.527, 163.400],
    ["M9", 357.527, 169.400],
    ["M9", 407.527, 157.400],
    ["M9", 407.527, 163.400],
    ["M9", 407.527, 169.400],
    ["M9", 457.527, 157.400],
    ["M9", 457.527, 163.400],
    ["M9", 457.527, 169.400],
    ["M9", 507.527, 157.400],
    ["M9", 507.527, 163.400],
    ["M9", 507.527, 169.400],
    ["M9", 557.527, 157.400],
    ["M9", 557.527, 163.400],
    ["M9", 557.527, 169.400],
    ["M9", 607.527, 157.400],
    ["M9", 607.527, 163.400],
    ["M9", 607.527, 169.400],
    ["M9", 657.527, 157.400],
    ["M9", 657.527, 163.400],
    ["M9", 657.527, 169.400],
    ["M9", 707.527, 157.400],
    ["M9", 707.527, 163.400],
    ["M9", 707.527, 169.400],
    ["M9", 757.527, 157.400],
    ["M9", 757.527, 163.400],
    ["M9", 757.527, 169.400],
    ["M9", 807.527, 157.400],
    ["M9", 807.527, 163.400],
    ["M9", 807.527, 169.400],
    ["M9", 857.527, 157.400],
    ["M9", 857.527, 163.400],
    ["M9", 857.527, 169.400],
    ["M9", 907.527, 157.400],
    ["M9", 907.527, 163.400],
    ["M9", 907.527, 169.400],
    ["M9", 957.527, 157.400],
    ["M9", 957.527, 163.400],
    ["M9", 957.527, 169.400],
    ["M9", 1007.527, 157.400],
    ["M9", 1007.527, 163.400],
    ["M9", 1007.527, 169.400],
    ["M9", 32.527, 182.400],
    ["M9", 32.527, 188.400],
    ["M9", 32.527, 194.400],
    ["M9", 82.527, 182.400],
    ["M9", 82.527, 188.400],
    ["M9", 82.527, 194.400],
    ["M9", 132.527, 182.400],
    ["M9", 132.527, 188.400],
    ["M9", 132.527, 194.400],
    ["M9", 182.527, 182.400],
    ["M9", 182.527, 188.400],
    ["M9", 182.527, 194.400],
    ["M9", 232.527, 182.400],
    ["M9", 232.527, 188.400],
    ["M9", 232.527, 194.400],
    ["M9", 282.527, 182.400],
    ["M9", 282.527, 188.400],
    ["M9", 282.527, 194.400],
    ["M9", 332.527, 182.400],
    ["M9", 332.527, 188.400],
    ["M9", 332.527, 194.400],
    ["M9", 382.527, 182.400],
    ["M9", 382.527, 188.400],
    ["M9", 382.527, 194.400],
    ["M9", 432.527, 182.400],
    ["M9", 432.527, 188.400],
    ["M9", 432.527, 194.400],
    ["M9", 482.527, 182.400],
    ["M9", 482.527, 188.400],
    ["M9", 482.527, 194.400],
    ["M9", 532.527, 182.400],
    ["M9", 532.527, 188.400],
    ["M9", 532.527, 194.400],
    ["M9", 582.527, 182.400],
    ["M9", 582.527, 188.400],
    ["M9", 582.527, 194.400],
    ["M9", 632.527, 182.400],
    ["M9", 632.527, 188.400],
    ["M9", 632.527, 194.400],
    ["M9", 682.527, 182.400],
    ["M9", 682.527, 188.400],
    ["M9", 682.527, 194.400],
    ["M9", 732.527, 182.400],
    ["M9", 732.527, 188.400],
    ["M9", 732.527, 194.400],
    ["M9", 782.527, 182.400],
    ["M9", 782.527, 188.400],
    ["M9", 782.527, 194.400],
    ["M9", 832.527, 182.400],
    ["M9", 832.527, 188.400],
    ["M9", 832.527, 194.400],
    ["M9", 882.527, 182.400],
    ["M9", 882.527, 188.400],
    ["M9", 882.527, 194.400],
    ["M9", 932.527, 182.400],
    ["M9", 932.527, 188.400],
    ["M9", 932.527, 194.400],
    ["M9", 982.527, 182.400],
    ["M9", 982.527, 188.400],
    ["M9", 982.527, 194.400],
    ["M9", 1032.527, 182.400],
    ["M9", 1032.527, 188.400],
    ["M9", 1032.527, 194.400],
    ["M9", 7.527, 207.400],
    ["M9", 7.527, 213.400],
    ["M9", 7.527, 219.400],
    ["M9", 57.527, 207.400],
    ["M9", 57.527, 213.400],
    ["M9", 57.527, 219.400],
    ["M9", 107.527, 207.400],
    ["M9", 107.527, 213.400],
    ["M9", 107.527, 219.400],
    ["M9", 157.527, 207.400],
    ["M9", 157.527, 213.400],
    ["M9", 157.527, 219.400],
    ["M9", 207.527, 207.400],
    ["M9", 207.527, 213.400],
    ["M9", 207.527, 219.400],
    ["M9", 257.527, 207.400],
    ["M9", 257.527, 213.400],
    ["M9", 257.527, 219.400],
    ["M9", 307.527, 207.400],
    ["M9", 307.527, 213.400],
    ["M9", 307.527, 219.400],
    ["M9", 357.527, 207.400],
    ["M9", 357.527, 213.400],
    ["M9", 357.527, 219.400],
    ["M9", 407.527, 207.400],
    ["M9", 407.527, 213.400],
    ["M9", 407.527, 219.400],
    ["M9", 457.527, 207.400],
    ["M9", 457.527, 213.400],
    ["M9", 457.527, 219.400],
    ["M9", 507.527, 207.400],
    ["M9", 507.527, 213.400],
    ["M9", 507.527, 219.400],
    ["M9", 557.527, 207.400],
    ["M9", 557.527, 213.400],
    ["M9", 557.527, 219.400],
    ["M9", 607.527, 207.400],
    ["M9", 607.527, 213.400],
    ["M9", 607.527, 219.400],
    ["M9", 657.527, 207.400],
    ["M9", 657.527, 213.400],
    ["M9", 657.527, 219.400],
    ["M9", 707.527, 207.400],
    ["M9", 707.527, 213.400],
    ["M9", 707.527, 219.400],
    ["M9", 757.527, 207.400],
    ["M9", 757.527, 213.400],
    ["M9", 757.527, 219.400],
    ["M9", 807.527, 207.400],
    ["M9", 807.527, 213.400],
    ["M9", 807.527, 219.400],
    ["M9", 857.527, 207.400],
    ["M9", 857.527, 213.400],
    ["M9", 857.527, 219.400],
    ["M9", 907.527, 207.400],
    ["M9", 907.527, 213.400],
    ["M9", 907.527, 219.400],
    ["M9", 957.527, 207.400],
    ["M9", 957.527, 213.400],
    ["M9", 957.527, 219.400],
    ["M9", 1007.527, 207.400],
    ["M9", 1007.527, 213.400],
    ["M9", 1007.527, 219.400]
]
sources.VSS = [
    ["M9", 38.777, 7.400],
    ["M9", 38.777, 13.400],
    ["M9", 38.777, 19.400],
    ["M9", 88.777, 7.400],
    ["M9", 88.777, 13.400],
    ["M9", 88.777, 19.400],
    ["M9", 138.777, 7.400],
    ["M9", 138.777, 13.400],
    ["M9", 138.777, 19.400],
    ["M9", 188.777, 7.400],
    ["M9", 188.777, 13.400],
    ["M9", 188.777, 19.400],
    ["M9", 238.777, 7.400],
    ["M9", 238.777, 13.400],
    ["M9", 238.777, 19.400],
    ["M9", 288.777, 7.400],
    ["M9", 288.777, 13.400],
    ["M9", 288.777, 19.400],
    ["M9", 338.777, 7.400],
    ["M9", 338.777, 13.400],
    ["M9", 338.777, 19.400],
    ["M9", 388.777, 7.400],
    ["M9", 388.777, 13.400],
    ["M9", 388.777, 19.400],
    ["M9", 438.777, 7.400],
    ["M9", 438.777, 13.400],
    ["M9", 438.777, 19.400],
    ["M9", 488.777, 7.400],
    ["M9", 488.777, 13.400],
    ["M9", 488.777, 19.400],
    ["M9", 538.777, 7.400],
    ["M9", 538.777, 13.400],
    ["M9", 538.777, 19.400],
    ["M9", 588.777, 7.400],
    ["M9", 588.777, 13.400],
    ["M9", 588.777, 19.400],
    ["M9", 638.777, 7.400],
    ["M9", 638.777, 13.400],
    ["M9", 638.777, 19.400],
    ["M9", 688.777, 7.400],
    ["M9", 688.777, 13.400],
    ["M9", 688.777, 19.400],
    ["M9", 738.777, 7.400],
    ["M9", 738.777, 13.400],
    ["M9", 738.777, 19.400],
    ["M9", 788.777, 7.400],
    ["M9", 788.777, 13.400],
    ["M9", 788.777, 19.400],
    ["M9", 838.777, 7.400],
    ["M9", 838.777, 13.400],
    ["M9", 838.777, 19.400],
    ["M9", 888.777, 7.400],
    ["M9", 888.777, 13.400],
    ["M9", 888.777, 19.400],
    ["M9", 938.777, 7.400],
    ["M9", 938.777, 13.400],
    ["M9", 938.777, 19.400],
    ["M9", 988.777, 7.400],
    ["M9", 988.777, 13.400],
    ["M9", 988.777, 19.400],
    ["M9", 1038.777, 7.400],
    ["M9", 1038.777, 13.400],
    ["M9", 1038.777, 19.400],
    ["M9", 13.777, 32.400],
    ["M9", 13.777, 38.400],
    ["M9", 13.777, 44.400],
    ["M9", 63.777, 32.400],
    ["M9", 63.777, 38.400],
    ["M9", 63.777, 44.400],
    ["M9", 113.777, 32.400],
    ["M9", 113.777, 38.400],
    ["M9", 113.777, 44.400],
    ["M9", 163.777, 32.400],
    ["M9", 163.777, 38.400],
    ["M9", 163.777, 44.400],
    ["M9", 213.777, 32.400],
    ["M9", 213.777, 38.400],
    ["M9", 213.777, 44.400],
    ["M9", 263.777, 32.400],
    ["M9", 263.777, 38.400],
    ["M9", 263.777, 44.400],
    ["M9", 313.777, 32.400],
    ["M9", 313.777, 38.400],
    ["M9", 313.777, 44.400],
    ["M9", 363.777, 32.400],
    ["M9", 363.777, 38.400],
    ["M9", 363.777, 44.400],
    ["M9", 413.777, 32.400],
    ["M9", 413.777, 38.400],
    ["M9", 413.777, 44.400],
    ["M9", 463.777, 32.400],
    ["M9", 463.777, 38.400],
    ["M9", 463.777, 44.400],
    ["M9", 513.777, 32.400],
    ["M9", 513.777, 38.400],
    ["M9", 513.777, 44.400],
    ["M9", 563.777, 32.400],
    ["M9", 563.777, 38.400],
    ["M9", 563.777, 44.400],
    ["M9", 613.777, 32.400],
    ["M9", 613.777, 38.400],
    ["M9", 613.777, 44.400],
    ["M9", 663.777, 32.400],
    ["M9", 663.777, 38.400],
    ["M9", 663.777, 44.400],
    ["M9", 713.777, 32.400],
    ["M9", 713.777, 38.400],
    ["M9", 713.777, 44.400],
    ["M9", 763.777, 32.400],
    ["M9", 763.777, 38.400],
    ["M9", 763.777, 44.400],
    ["M9", 813.777, 32.400],
    ["M9", 813.777, 38.400],
    ["M9", 813.777, 44.400],
    ["M9", 863.777, 32.400],
    ["M9", 863.777, 38.400],
    ["M9", 863.777, 44.400],
    ["M9", 913.777, 32.400],
    ["M9", 913.777, 38.400],
    ["M9", 913.777, 44.400],
    ["M9", 963.777, 32.400],
    ["M9", 963.777, 38.400],
    ["M9", 963.777, 44.400],
    ["M9", 1013.777, 32.400],
    ["M9", 1013.777, 38.400],
    ["M9", 1013.777, 44.400],
    ["M9", 38.777, 57.400],
    ["M9", 38.777, 63.400],
    ["M9", 38.777, 69.400],
    ["M9", 88.777, 57.400],
    ["M9", 88.777, 63.400],
    ["M9", 88.777, 69.400],
    ["M9", 138.777, 57.400],
    ["M9", 138.777, 63.400],
    ["M9", 138.777, 69.400],
    ["M9", 188.777, 57.400],
    ["M9", 188.777, 63.400],
    ["M9", 188.777, 69.400],
    ["M9", 238.777, 57.400],
    ["M9", 238.777, 63.400],
    ["M9", 238.777, 69.400],
    ["M9", 288.777, 57.400],
    ["M9", 288.777, 63.400],
    ["M9", 288.777, 69.400],
    ["M9", 338.777, 57.400],
    ["M9", 338.777, 63.400],
    ["M9", 338.777, 69.400],
    ["M9", 388.777, 57.400],
    ["M9", 388.777, 63.400],
    ["M9", 388.777, 69.400],
    ["M9", 438.777, 57.400],
    ["M9", 438.777, 63.400],
    ["M9", 438.777, 69.400],
    ["M9", 488.777, 57.400],
    ["M9", 488.777, 63.400],
    ["M9", 488.777, 69.400],
    ["M9", 538.777, 57.400],
    ["M9", 538.777, 63.400],
    ["M9", 538.777, 69.400],
    ["M9", 588.777, 57.400],
    ["M9", 588.777, 63.400],
    ["M9", 588.777, 69.400],
    ["M9", 638.777, 57.400],
    ["M9", 638.777, 63.400],
    ["M9", 638.777, 69.400],
    ["M9", 688.777, 57.400],
    ["M9", 688.777, 63.400],
    ["M9", 688.777, 69.400],
    ["M9", 738.777, 57.400],
    ["M9", 738.777, 63.400],
    ["M9", 738.777, 69.400],
    ["M9", 788.777, 57.400],
    ["M9", 788.777, 63.400],
    ["M9", 788.777, 69.400],
    ["M9", 838.777, 57.400],
    ["M9", 838.777, 63.400],
    ["M9", 838.777, 69.400],
    ["M9", 888.777, 57.400],
    ["M9", 888.777, 63.400],
    ["M9", 888.777, 69.400],
    ["M9", 938.777, 57.400],
    ["M9", 938.777, 63.400],
    ["M9", 938.777, 69.400],
    ["M9", 988.777, 57.400],
    ["M9", 988.777, 63.400],
    ["M9", 988.777, 69.400],
    ["M9", 1038.777, 57.400],
    ["M9", 1038.777, 63.400],
    ["M9", 1038.777, 69.400],
    ["M9", 13.777, 82.400],
    ["M9", 13.777, 88.400],
    ["M9", 13.777, 94.400],
    ["M9", 63.777, 82.400],
    ["M9", 63.777, 88.400],
    ["M9", 63.777, 94.400],
    ["M9", 113.777, 82.400],
    ["M9", 113.777, 88.400],
    ["M9", 113.777, 94.400],
    ["M9", 163.777, 82.400],
    ["M9", 163.777, 88.400],
    ["M9", 163.777, 94.400],
    ["M9", 213.777, 82.400],
    ["M9", 213.777, 88.400],
    ["M9", 213.777, 94.400],
    ["M9", 263.777, 82.400],
    ["M9", 263.777, 88.400],
    ["M9", 263.777, 94.400],
    ["M9", 313.777, 82.400],
    ["M9", 313.777, 88.400],
    ["M9", 313.777, 94.400],
    ["M9", 363.777, 82.400],
    ["M9", 363.777, 88.400],
    ["M9", 363.777, 94.400],
    ["M9", 413.777, 82.400],
    ["M9", 413.777, 88.400],
    ["M9", 413.777, 94.400],
    ["M9", 463.777, 82.400],
    ["M9", 463.777, 88.400],
    ["M9", 463.777, 94.400],
    ["M9", 513.777, 82.400],
    ["M9", 513.777, 88.400],
    ["M9", 513.777, 94.400],
    ["M9", 563.777, 82.400],
    ["M9", 563.777, 88.400],
    ["M9", 563.777, 94.400],
    ["M9", 613.777, 82.400],
    ["M9", 613.777, 88.400],
    ["M9", 613.777, 94.400],
    ["M9", 663.777, 82.400],
    ["M9", 663.777, 88.400],
    ["M9", 663.777, 94.400],
    ["M9", 713.777, 82.400],
    ["M9", 713.777, 88.400],
    ["M9", 713.777, 94.400],
    ["M9", 763.777, 82.400],
    ["M9", 763.777, 88.400],
    ["M9", 763.777, 94.400],
    ["M9", 813.777, 82.400],
    ["M9", 813.777, 88.400],
    ["M9", 813.777, 94.400],
    ["M9", 863.777, 82.400],
    ["M9", 863.777, 88.400],
    ["M9", 863.777, 94.400],
    ["M9", 913.777, 82.400],
    ["M9", 913.777, 88.400],
    ["M9", 913.777, 94.400],
    ["M9", 963.777, 82.400],
    ["M9", 963.777, 88.400],
    ["M9", 963.777, 94.400],
    ["M9", 1013.777, 82.400],
    ["M9", 1013.777, 88.400],
    ["M9", 1013.777, 94.400],
    ["M9", 38.777, 107.400],
    ["M9", 38.777, 113.400],
    ["M9", 38.777, 119.400],
    ["M9", 88.777, 107.400],
    ["M9", 88.777, 113.400],
    ["M9", 88.777, 119.400],
    ["M9", 138.777, 107.400],
    ["M9", 138.777, 113.400],
    ["M9", 138.777, 119.400],
    ["M9", 188.777, 107.400],
    ["M9", 188.777, 113.400],
    ["M9", 188.777, 119.400],
    ["M9", 238.777, 107.400],
    ["M9", 238.777, 113.400],
    ["M9", 238.777, 119.400],
    ["M9", 288.777, 107.400],
    ["M9", 288.777, 113.400],
    ["M9", 288.777, 119.400],
    ["M9", 338.777, 107.400],
    ["M9", 338.777, 113.400],
    ["M9", 338.777, 119.400],
    ["M9", 388.777, 107.400],
    ["M9", 388.777, 113.400],
    ["M9", 388.777, 119.400],
    ["M9", 438.777, 107.400],
    ["M9", 438.777, 113.400],
    ["M9", 438.777, 119.400],
    ["M9", 488.777, 107.400],
    ["M9", 488.777, 113.400],
    ["M9", 488.777, 119.400],
    ["M9", 538.777, 107.400],
    ["M9", 538.777, 113.400],
    ["M9", 538.777, 119.400],
    ["M9", 588.777, 107.400],
    ["M9", 588.777, 113.400],
    ["M9", 588.777, 119.400],
    ["M9", 638.777, 107.400],
    ["M9", 638.777, 113.400],
    ["M9", 638.777, 119.400],
    ["M9", 688.777, 107.400],
    ["M9", 688.777, 113.400],
    ["M9", 688.777, 119.400],
    ["M9", 738.777, 107.400],
    ["M9", 738.777, 113.400],
    ["M9", 738.777, 119.400],
    ["M9", 788.777, 107.400],
    ["M9", 788.777, 113.400],
    ["M9", 788.777, 119.400],
    ["M9", 838.777, 107.400],
    ["M9", 838.777, 113.400],
    ["M9", 838.777, 119.400],
    ["M9", 888.777, 107.400],
    ["M9", 888.777, 113.400],
    ["M9", 888.777, 119.400],
    ["M9", 938.777, 107.400],
    ["M9", 938.777, 113.400],
    ["M9", 938.777, 119.400],
    ["M9", 988.777, 107.400],
    ["M9", 988.777, 113.400],
    ["M9", 988.777, 119.400],
    ["M9", 1038.777, 107.400],
    ["M9", 1038.777, 113.400],
    ["M9", 1038.777, 119.400],
    ["M9", 13.777, 132.400],
    ["M9", 13.777, 138.400],
    ["M9", 13.777, 144.400],
    ["M9", 63.777, 132.400],
    ["M9", 63.777, 138.400],
    ["M9", 63.777, 144.400],
    ["M9", 113.777, 132.400],
    ["M9", 113.777, 138.400],
    ["M9", 113.777, 144.400],
    ["M9", 163.777, 132.400],
    ["M9", 163.777, 138.400],
    ["M9", 163.777, 144.400],
    ["M9", 213.777, 132.400],
    ["M9", 213.777, 138.400],
    ["M9", 213.777, 144.400],
    ["M9", 263.777, 132.400],
    ["M9", 263.777, 138.400],
    ["M9", 263.777, 144.400],
    ["M9", 313.777, 132.400],
    ["M9", 313.777, 138.400],
    ["M9", 313.777, 144.400],
    ["M9", 363.777, 132.400],
    ["M9", 363.777, 138.400],
    ["M9", 363.777, 144.400],
    ["M9", 413.777, 132.400],
    ["M9", 413.777, 138.400],
    ["M9", 413.777, 144.400],
    ["M9", 463.777, 132.400],
    ["M9", 463.777, 138.400],
    ["M9", 463.777, 144.400],
    ["M9", 513.777, 132.400],
    ["M9", 513.777, 138.400],
    ["M9", 513.777, 144.400],
    ["M9", 563.777, 132.400],
    ["M9", 563.777, 138.400],
    ["M9", 563.777, 144.400],
    ["M9", 613.777, 132.400],
    ["M9", 613.777, 138.400],
    ["M9", 613.777, 144.400],
    ["M9", 663.777, 132.400],
    ["M9", 663.777, 138.400],
    ["M9", 663.777, 144.400],
    ["M9", 713.777, 132.400],
    ["M9", 713.777, 138.400],
    ["M9", 713.777, 144.400],
    ["M9", 763.777, 132.400],
    ["M9", 763.777, 138.400],
    ["M9", 763.777, 144.400],
    ["M9", 813.777, 132.400],
    ["M9", 813.777, 138.400],
    ["M9", 813.777, 144.400],
    ["M9", 863.777, 132.400],
    ["M9", 863.777, 138.400],
    ["M9", 863.777, 144.400],
    ["M9", 913.777, 132.400],
    ["M9", 913.777, 138.400],
    ["M9", 913.777, 144.400],
    ["M9", 963.777, 132.400],
    ["M9", 963.777, 138.400],
    ["M9", 963.777, 144.400],
    ["M9", 1013.777, 132.400],
    ["M9", 1013.777, 138.400],
    ["M9", 1013.777, 144.400],
    ["M9", 38.777, 157.400],
    ["M9", 38.777, 163.400],
    ["M9", 38.777, 169.400],
    ["M9", 88.777, 157.400],
    ["M9", 88.777, 163.400],
    ["M9", 88.777, 169.400],
    ["M9", 138.777, 157.400],
    ["M9", 138.777, 163.400],
    ["M9", 138.777, 169.400],
    ["M9", 188.777, 157.400],
    ["M9", 188.777, 163.400],
    ["M9", 188.777, 169.400],
    ["M9", 238.777, 157.400],
    ["M9", 238.777, 163.400],
    ["M9", 238.777, 169.400],
    ["M9", 288.777, 157.400],
    ["M9", 288.777, 163.400],
    ["M9", 288.777, 169.400],
    ["M9", 338.777, 157.400],
    ["M9", 338.777, 163.400],
    ["M9", 338.777, 169.400],
    ["M9", 388.777, 157.400],
    ["M9", 388.777, 163.400],
    ["M9", 388.777, 169.400],
    ["M9", 438.777, 157.400],
    ["M9", 438.777, 163.400],
    ["M9", 438.777, 169.400],
    ["M9", 488.777, 157.400],
    ["M9", 488.777, 163.400],
    ["M9", 488.777, 169.400],
    ["M9", 538.777, 157.400],
    ["M9", 538.777, 163.400],
    ["M9", 538.777, 169.400],
    ["M9", 588.777, 157.400],
    ["M9", 588.777, 163.400],
    ["M9", 588.777, 169.400],
    ["M9", 638.777, 157.400],
    ["M9", 638.777, 163.400],
    ["M9", 638.777, 169.400],
    ["M9", 688.777, 157.400],
    ["M9", 688.777, 163.400],
    ["M9", 688.777, 169.400],
    ["M9", 738.777, 157.400],
    ["M9", 738.777, 163.400],
    ["M9", 738.777, 169.400],
    ["M9", 788.777, 157.400],
    ["M9", 788.777, 163.400],
    ["M9", 788.777, 169.400],
    ["M9", 838.777, 157.400],
    ["M9", 838.777, 163.400],
    ["M9", 838.777, 169.400],
    ["M9", 888.777, 157.400],
    ["M9", 888.777, 163.400],
    ["M9", 888.777, 169.400],
    ["M9", 938.777, 157.400],
    ["M9", 938.777, 163.400],
    ["M9", 938.777, 169.400],
    ["M9", 988.777, 157.400],
    ["M9", 988.777, 163.400],
    ["M9", 988.777, 169.400],
    ["M9", 1038.777, 157.400],
    ["M9", 1038.777, 163.400],
    ["M9", 1038.777, 169.400],
    ["M9", 13.777, 182.400],
    ["M9", 13.777, 188.400],
    ["M9", 13.777, 194.400],
    ["M9", 63.777, 182.400],
    ["M9", 63.777, 188.400],
    ["M9", 63.777, 194.400],
    ["M9", 113.777, 182.400],
    ["M9", 113.777, 188.400],
    ["M9", 113.777, 194.400],
    ["M9", 163.777, 182.400],
    ["M9", 163.777, 188.400],
    ["M9", 163.777, 194.400],
    ["M9", 213.777, 182.400],
    ["M9", 213.777, 188.400],
    ["M9", 213.777, 194.400],
    ["M9", 263.777, 182.400],
    ["M9", 263.777, 188.400],
    ["M9", 263.777, 194.400],
    ["M9", 313.777, 182.400],
    ["M9", 313.777, 188.400],
    ["M9", 313.777, 194.400],
    ["M9", 363.777, 182.400],
    ["M9", 363.777, 188.400],
    ["M9", 363.777, 194.400],
    ["M9", 413.777, 182.400],
    ["M9", 413.777, 188.400],
    ["M9", 413.777, 194.400],
    ["M9", 463.777, 182.400],
    ["M9", 463.777, 188.400],
    ["M9", 463.777, 194.400],
    ["M9", 513.777, 182.400],
    ["M9", 513.777, 188.400],
    ["M9", 513.777, 194.400],
    ["M9", 563.777, 182.400],
    ["M9", 563.777, 188.400],
    ["M9", 563.777, 194.400],
    ["M9", 613.777, 182.400],
    ["M9", 613.777, 188.400],
    ["M9", 613.777, 194.400],
    ["M9", 663.777, 182.400],
    ["M9", 663.777, 188.400],
    ["M9", 663.777, 194.400],
    ["M9", 713.777, 182.400],
    ["M9", 713.777, 188.400],
    ["M9", 713.777, 194.400],
    ["M9", 763.777, 182.400],
    ["M9", 763.777, 188.400],
    ["M9", 763.777, 194.400],
    ["M9", 813.777, 182.400],
    ["M9", 813.777, 188.400],
    ["M9", 813.777, 194.400],
    ["M9", 863.777, 182.400],
    ["M9", 863.777, 188.400],
    ["M9", 863.777, 194.400],
    ["M9", 913.777, 182.400],
    ["M9", 913.777, 188.400],
    ["M9", 913.777, 194.400],
    ["M9", 963.777, 182.400],
    ["M9", 963.777, 188.400],
    ["M9", 963.777, 194.400],
    ["M9", 1013.777, 182.400],
    ["M9", 1013.777, 188.400],
    ["M9", 1013.777, 194.400],
    ["M9", 38.777, 207.400],
    ["M9", 38.777, 213.400],
    ["M9", 38.777, 219.400],
    ["M9", 88.777, 207.400],
    ["M9", 88.777, 213.400],
    ["M9", 88.777, 219.400],
    ["M9", 138.777, 207.400],
    ["M9", 138.777, 213.400],
    ["M9", 138.777, 219.400],
    ["M9", 188.777, 207.400],
    ["M9", 188.777, 213.400],
    ["M9", 188.777, 219.400],
    ["M9", 238.777, 207.400],
    ["M9", 238.777, 213.400],
    ["M9", 238.777, 219.400],
    ["M9", 288.777, 207.400],
    ["M9", 288.777, 213.400],
    ["M9", 288.777, 219.400],
    ["M9", 338.777, 207.400],
    ["M9", 338.777, 213.400],
    ["M9", 338.777, 219.400],
    ["M9", 388.777, 207.400],
    ["M9", 388.777, 213.400],
    ["M9", 388.777, 219.400],
    ["M9", 438.777, 207.400],
    ["M9", 438.777, 213.400],
    ["M9", 438.777, 219.400],
    ["M9", 488.777, 207.400],
    ["M9", 488.777, 213.400],
    ["M9", 488.777, 219.400],
    ["M9", 538.777, 207.400],
    ["M9", 538.777, 213.400],
    ["M9", 538.777, 219.400],
    ["M9", 588.777, 207.400],
    ["M9", 588.777, 213.400],
    ["M9", 588.777, 219.400],
    ["M9", 638.777, 207.400],
    ["M9", 638.777, 213.400],
    ["M9", 638.777, 219.400],
    ["M9", 688.777, 207.400],
    ["M9", 688.777, 213.400],
    ["M9", 688.777, 219.400],
    ["M9", 738.777, 207.400],
    ["M9", 738.777, 213.400],
    ["M9", 738.777, 219.400],
    ["M9", 788.777, 207.400],
    ["M9", 788.777, 213.400],
    ["M9", 788.777, 219.400],
    ["M9", 838.777, 207.400],
    ["M9", 838.777, 213.400],
    ["M9", 838.777, 219.400],
    ["M9", 888.777, 207.400],
    ["M9", 888.777, 213.400],
    ["M9", 888.777, 219.400],
    ["M9", 938.777, 207.400],
    ["M9", 938.777, 213.400],
    ["M9", 938.777, 219.400],
    ["M9", 988.777, 207.400],
    ["M9", 988.777, 213.400],
    ["M9", 988.777, 219.400],
    ["M9", 1038.777, 207.400],
    ["M9", 1038.777, 213.400],
    ["M9", 1038.777, 219.400]
]
