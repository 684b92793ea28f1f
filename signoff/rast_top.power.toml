# written by flow/top/power.tcl: 369 bumps, 16.0 um square, 25.0 um checkerboard
[power]
sources.VDD = [
    ["M9", 13.115, 6.860],
    ["M9", 13.115, 12.860],
    ["M9", 13.115, 18.860],
    ["M9", 63.115, 6.860],
    ["M9", 63.115, 12.860],
    ["M9", 63.115, 18.860],
    ["M9", 113.115, 6.860],
    ["M9", 113.115, 12.860],
    ["M9", 113.115, 18.860],
    ["M9", 163.115, 6.860],
    ["M9", 163.115, 12.860],
    ["M9", 163.115, 18.860],
    ["M9", 213.115, 6.860],
    ["M9", 213.115, 12.860],
    ["M9", 213.115, 18.860],
    ["M9", 263.115, 6.860],
    ["M9", 263.115, 12.860],
    ["M9", 263.115, 18.860],
    ["M9", 313.115, 6.860],
    ["M9", 313.115, 12.860],
    ["M9", 313.115, 18.860],
    ["M9", 363.115, 6.860],
    ["M9", 363.115, 12.860],
    ["M9", 363.115, 18.860],
    ["M9", 413.115, 6.860],
    ["M9", 413.115, 12.860],
    ["M9", 413.115, 18.860],
    ["M9", 463.115, 6.860],
    ["M9", 463.115, 12.860],
    ["M9", 463.115, 18.860],
    ["M9", 513.115, 6.860],
    ["M9", 513.115, 12.860],
    ["M9", 513.115, 18.860],
    ["M9", 563.115, 6.860],
    ["M9", 563.115, 12.860],
    ["M9", 563.115, 18.860],
    ["M9", 613.115, 6.860],
    ["M9", 613.115, 12.860],
    ["M9", 613.115, 18.860],
    ["M9", 663.115, 6.860],
    ["M9", 663.115, 12.860],
    ["M9", 663.115, 18.860],
    ["M9", 713.115, 6.860],
    ["M9", 713.115, 12.860],
    ["M9", 713.115, 18.860],
    ["M9", 763.115, 6.860],
    ["M9", 763.115, 12.860],
    ["M9", 763.115, 18.860],
    ["M9", 813.115, 6.860],
    ["M9", 813.115, 12.860],
    ["M9", 813.115, 18.860],
    ["M9", 863.115, 6.860],
    ["M9", 863.115, 12.860],
    ["M9", 863.115, 18.860],
    ["M9", 913.115, 6.860],
    ["M9", 913.115, 12.860],
    ["M9", 913.115, 18.860],
    ["M9", 963.115, 6.860],
    ["M9", 963.115, 12.860],
    ["M9", 963.115, 18.860],
    ["M9", 1013.115, 6.860],
    ["M9", 1013.115, 12.860],
    ["M9", 1013.115, 18.860],
    ["M9", 38.115, 31.860],
    ["M9", 38.115, 37.860],
    ["M9", 38.115, 43.860],
    ["M9", 88.115, 31.860],
    ["M9", 88.115, 37.860],
    ["M9", 88.115, 43.860],
    ["M9", 138.115, 31.860],
    ["M9", 138.115, 37.860],
    ["M9", 138.115, 43.860],
    ["M9", 188.115, 31.860],
    ["M9", 188.115, 37.860],
    ["M9", 188.115, 43.860],
    ["M9", 238.115, 31.860],
    ["M9", 238.115, 37.860],
    ["M9", 238.115, 43.860],
    ["M9", 288.115, 31.860],
    ["M9", 288.115, 37.860],
    ["M9", 288.115, 43.860],
    ["M9", 338.115, 31.860],
    ["M9", 338.115, 37.860],
    ["M9", 338.115, 43.860],
    ["M9", 388.115, 31.860],
    ["M9", 388.115, 37.860],
    ["M9", 388.115, 43.860],
    ["M9", 438.115, 31.860],
    ["M9", 438.115, 37.860],
    ["M9", 438.115, 43.860],
    ["M9", 488.115, 31.860],
    ["M9", 488.115, 37.860],
    ["M9", 488.115, 43.860],
    ["M9", 538.115, 31.860],
    ["M9", 538.115, 37.860],
    ["M9", 538.115, 43.860],
    ["M9", 588.115, 31.860],
    ["M9", 588.115, 37.860],
    ["M9", 588.115, 43.860],
    ["M9", 638.115, 31.860],
    ["M9", 638.115, 37.860],
    ["M9", 638.115, 43.860],
    ["M9", 688.115, 31.860],
    ["M9", 688.115, 37.860],
    ["M9", 688.115, 43.860],
    ["M9", 738.115, 31.860],
    ["M9", 738.115, 37.860],
    ["M9", 738.115, 43.860],
    ["M9", 788.115, 31.860],
    ["M9", 788.115, 37.860],
    ["M9", 788.115, 43.860],
    ["M9", 838.115, 31.860],
    ["M9", 838.115, 37.860],
    ["M9", 838.115, 43.860],
    ["M9", 888.115, 31.860],
    ["M9", 888.115, 37.860],
    ["M9", 888.115, 43.860],
    ["M9", 938.115, 31.860],
    ["M9", 938.115, 37.860],
    ["M9", 938.115, 43.860],
    ["M9", 988.115, 31.860],
    ["M9", 988.115, 37.860],
    ["M9", 988.115, 43.860],
    ["M9", 13.115, 56.860],
    ["M9", 13.115, 62.860],
    ["M9", 13.115, 68.860],
    ["M9", 63.115, 56.860],
    ["M9", 63.115, 62.860],
    ["M9", 63.115, 68.860],
    ["M9", 113.115, 56.860],
    ["M9", 113.115, 62.860],
    ["M9", 113.115, 68.860],
    ["M9", 163.115, 56.860],
    ["M9", 163.115, 62.860],
    ["M9", 163.115, 68.860],
    ["M9", 213.115, 56.860],
    ["M9", 213.115, 62.860],
    ["M9", 213.115, 68.860],
    ["M9", 263.115, 56.860],
    ["M9", 263.115, 62.860],
    ["M9", 263.115, 68.860],
    ["M9", 313.115, 56.860],
    ["M9", 313.115, 62.860],
    ["M9", 313.115, 68.860],
    ["M9", 363.115, 56.860],
    ["M9", 363.115, 62.860],
    ["M9", 363.115, 68.860],
    ["M9", 413.115, 56.860],
    ["M9", 413.115, 62.860],
    ["M9", 413.115, 68.860],
    ["M9", 463.115, 56.860],
    ["M9", 463.115, 62.860],
    ["M9", 463.115, 68.860],
    ["M9", 513.115, 56.860],
    ["M9", 513.115, 62.860],
    ["M9", 513.115, 68.860],
    ["M9", 563.115, 56.860],
    ["M9", 563.115, 62.860],
    ["M9", 563.115, 68.860],
    ["M9", 613.115, 56.860],
    ["M9", 613.115, 62.860],
    ["M9", 613.115, 68.860],
    ["M9", 663.115, 56.860],
    ["M9", 663.115, 62.860],
    ["M9", 663.115, 68.860],
    ["M9", 713.115, 56.860],
    ["M9", 713.115, 62.860],
    ["M9", 713.115, 68.860],
    ["M9", 763.115, 56.860],
    ["M9", 763.115, 62.860],
    ["M9", 763.115, 68.860],
    ["M9", 813.115, 56.860],
    ["M9", 813.115, 62.860],
    ["M9", 813.115, 68.860],
    ["M9", 863.115, 56.860],
    ["M9", 863.115, 62.860],
    ["M9", 863.115, 68.860],
    ["M9", 913.115, 56.860],
    ["M9", 913.115, 62.860],
    ["M9", 913.115, 68.860],
    ["M9", 963.115, 56.860],
    ["M9", 963.115, 62.860],
    ["M9", 963.115, 68.860],
    ["M9", 1013.115, 56.860],
    ["M9", 1013.115, 62.860],
    ["M9", 1013.115, 68.860],
    ["M9", 38.115, 81.860],
    ["M9", 38.115, 87.860],
    ["M9", 38.115, 93.860],
    ["M9", 88.115, 81.860],
    ["M9", 88.115, 87.860],
    ["M9", 88.115, 93.860],
    ["M9", 138.115, 81.860],
    ["M9", 138.115, 87.860],
    ["M9", 138.115, 93.860],
    ["M9", 188.115, 81.860],
    ["M9", 188.115, 87.860],
    ["M9", 188.115, 93.860],
    ["M9", 238.115, 81.860],
    ["M9", 238.115, 87.860],
    ["M9", 238.115, 93.860],
    ["M9", 288.115, 81.860],
    ["M9", 288.115, 87.860],
    ["M9", 288.115, 93.860],
    ["M9", 338.115, 81.860],
    ["M9", 338.115, 87.860],
    ["M9", 338.115, 93.860],
    ["M9", 388.115, 81.860],
    ["M9", 388.115, 87.860],
    ["M9", 388.115, 93.860],
    ["M9", 438.115, 81.860],
    ["M9", 438.115, 87.860],
    ["M9", 438.115, 93.860],
    ["M9", 488.115, 81.860],
    ["M9", 488.115, 87.860],
    ["M9", 488.115, 93.860],
    ["M9", 538.115, 81.860],
    ["M9", 538.115, 87.860],
    ["M9", 538.115, 93.860],
    ["M9", 588.115, 81.860],
    ["M9", 588.115, 87.860],
    ["M9", 588.115, 93.860],
    ["M9", 638.115, 81.860],
    ["M9", 638.115, 87.860],
    ["M9", 638.115, 93.860],
    ["M9", 688.115, 81.860],
    ["M9", 688.115, 87.860],
    ["M9", 688.115, 93.860],
    ["M9", 738.115, 81.860],
    ["M9", 738.115, 87.860],
    ["M9", 738.115, 93.860],
    ["M9", 788.115, 81.860],
    ["M9", 788.115, 87.860],
    ["M9", 788.115, 93.860],
    ["M9", 838.115, 81.860],
    ["M9", 838.115, 87.860],
    ["M9", 838.115, 93.860],
    ["M9", 888.115, 81.860],
    ["M9", 888.115, 87.860],
    ["M9", 888.115, 93.860],
    ["M9", 938.115, 81.860],
    ["M9", 938.115, 87.860],
    ["M9", 938.115, 93.860],
    ["M9", 988.115, 81.860],
    ["M9", 988.115, 87.860],
    ["M9", 988.115, 93.860],
    ["M9", 13.115, 106.860],
    ["M9", 13.115, 112.860],
    ["M9", 13.115, 118.860],
    ["M9", 63.115, 106.860],
    ["M9", 63.115, 112.860],
    ["M9", 63.115, 118.860],
    ["M9", 113.115, 106.860],
    ["M9", 113.115, 112.860],
    ["M9", 113.115, 118.860],
    ["M9", 163.115, 106.860],
    ["M9", 163.115, 112.860],
    ["M9", 163.115, 118.860],
    ["M9", 213.115, 106.860],
    ["M9", 213.115, 112.860],
    ["M9", 213.115, 118.860],
    ["M9", 263.115, 106.860],
    ["M9", 263.115, 112.860],
    ["M9", 263.115, 118.860],
    ["M9", 313.115, 106.860],
    ["M9", 313.115, 112.860],
    ["M9", 313.115, 118.860],
    ["M9", 363.115, 106.860],
    ["M9", 363.115, 112.860],
    ["M9", 363.115, 118.860],
    ["M9", 413.115, 106.860],
    ["M9", 413.115, 112.860],
    ["M9", 413.115, 118.860],
    ["M9", 463.115, 106.860],
    ["M9", 463.115, 112.860],
    ["M9", 463.115, 118.860],
    ["M9", 513.115, 106.860],
    ["M9", 513.115, 112.860],
    ["M9", 513.115, 118.860],
    ["M9", 563.115, 106.860],
    ["M9", 563.115, 112.860],
    ["M9", 563.115, 118.860],
    ["M9", 613.115, 106.860],
    ["M9", 613.115, 112.860],
    ["M9", 613.115, 118.860],
    ["M9", 663.115, 106.860],
    ["M9", 663.115, 112.860],
    ["M9", 663.115, 118.860],
    ["M9", 713.115, 106.860],
    ["M9", 713.115, 112.860],
    ["M9", 713.115, 118.860],
    ["M9", 763.115, 106.860],
    ["M9", 763.115, 112.860],
    ["M9", 763.115, 118.860],
    ["M9", 813.115, 106.860],
    ["M9", 813.115, 112.860],
    ["M9", 813.115, 118.860],
    ["M9", 863.115, 106.860],
    ["M9", 863.115, 112.860],
    ["M9", 863.115, 118.860],
    ["M9", 913.115, 106.860],
    ["M9", 913.115, 112.860],
    ["M9", 913.115, 118.860],
    ["M9", 963.115, 106.860],
    ["M9", 963.115, 112.860],
    ["M9", 963.115, 118.860],
    ["M9", 1013.115, 106.860],
    ["M9", 1013.115, 112.860],
    ["M9", 1013.115, 118.860],
    ["M9", 38.115, 131.860],
    ["M9", 38.115, 137.860],
    ["M9", 38.115, 143.860],
    ["M9", 88.115, 131.860],
    ["M9", 88.115, 137.860],
    ["M9", 88.115, 143.860],
    ["M9", 138.115, 131.860],
    ["M9", 138.115, 137.860],
    ["M9", 138.115, 143.860],
    ["M9", 188.115, 131.860],
    ["M9", 188.115, 137.860],
    ["M9", 188.115, 143.860],
    ["M9", 238.115, 131.860],
    ["M9", 238.115, 137.860],
    ["M9", 238.115, 143.860],
    ["M9", 288.115, 131.860],
    ["M9", 288.115, 137.860],
    ["M9", 288.115, 143.860],
    ["M9", 338.115, 131.860],
    ["M9", 338.115, 137.860],
    ["M9", 338.115, 143.860],
    ["M9", 388.115, 131.860],
    ["M9", 388.115, 137.860],
    ["M9", 388.115, 143.860],
    ["M9", 438.115, 131.860],
    ["M9", 438.115, 137.860],
    ["M9", 438.115, 143.860],
    ["M9", 488.115, 131.860],
    ["M9", 488.115, 137.860],
    ["M9", 488.115, 143.860],
    ["M9", 538.115, 131.860],
    ["M9", 538.115, 137.860],
    ["M9", 538.115, 143.860],
    ["M9", 588.115, 131.860],
    ["M9", 588.115, 137.860],
    ["M9", 588.115, 143.860],
    ["M9", 638.115, 131.860],
    ["M9", 638.115, 137.860],
    ["M9", 638.115, 143.860],
    ["M9", 688.115, 131.860],
    ["M9", 688.115, 137.860],
    ["M9", 688.115, 143.860],
    ["M9", 738.115, 131.860],
    ["M9", 738.115, 137.860],
    ["M9", 738.115, 143.860],
    ["M9", 788.115, 131.860],
    ["M9", 788.115, 137.860],
    ["M9", 788.115, 143.860],
    ["M9", 838.115, 131.860],
    ["M9", 838.115, 137.860],
    ["M9", 838.115, 143.860],
    ["M9", 888.115, 131.860],
    ["M9", 888.115, 137.860],
    ["M9", 888.115, 143.860],
    ["M9", 938.115, 131.860],
    ["M9", 938.115, 137.860],
    ["M9", 938.115, 143.860],
    ["M9", 988.115, 131.860],
    ["M9", 988.115, 137.860],
    ["M9", 988.115, 143.860],
    ["M9", 13.115, 156.860],
    ["M9", 13.115, 162.860],
    ["M9", 13.115, 168.860],
    ["M9", 63.115, 156.860],
    ["M9", 63.115, 162.860],
    ["M9", 63.115, 168.860],
    ["M9", 113.115, 156.860],
    ["M9", 113.115, 162.860],
    ["M9", 113.115, 168.860],
    ["M9", 163.115, 156.860],
    ["M9", 163.115, 162.860],
    ["M9", 163.115, 168.860],
    ["M9", 213.115, 156.860],
    ["M9", 213.115, 162.860],
    ["M9", 213.115, 168.860],
    ["M9", 263.115, 156.860],
    ["M9", 263.115, 162.860],
    ["M9", 263.115, 168.860],
    ["M9", 313.115, 156.860],
    ["M9", 313.115, 162.860],
    ["M9", 313.115, 168.860],
    ["M9", 363.115, 156.860],
    ["M9", 363.115, 162.860],
    ["M9", 363.115, 168.860],
    ["M9", 413.115, 156.860],
    ["M9", 413.115, 162.860],
    ["M9", 413.115, 168.860],
    ["M9", 463.115, 156.860],
    ["M9", 463.115, 162.860],
    ["M9", 463.115, 168.860],
    ["M9", 513.115, 156.860],
    ["M9", 513.115, 162.860],
    ["M9", 513.115, 168.860],
    ["M9", 563.115, 156.860],
    ["M9", 563.115, 162.860],
    ["M9", 563.115, 168.860],
    ["M9", 613.115, 156.860],
    ["M9", 613.115, 162.860],
    ["M9", 613.115, 168.860],
    ["M9", 663.115, 156.860],
    ["M9", 663.115, 162.860],
    ["M9", 663.115, 168.860],
    ["M9", 713.115, 156.860],
    ["M9", 713.115, 162.860],
    ["M9", 713.115, 168.860],
    ["M9", 763.115, 156.860],
    ["M9", 763.115, 162.860],
    ["M9", 763.115, 168.860],
    ["M9", 813.115, 156.860],
    ["M9", 813.115, 162.860],
    ["M9", 813.115, 168.860],
    ["M9", 863.115, 156.860],
    ["M9", 863.115, 162.860],
    ["M9", 863.115, 168.860],
    ["M9", 913.115, 156.860],
    ["M9", 913.115, 162.860],
    ["M9", 913.115, 168.860],
    ["M9", 963.115, 156.860],
    ["M9", 963.115, 162.860],
    ["M9", 963.115, 168.860],
    ["M9", 1013.115, 156.860],
    ["M9", 1013.115, 162.860],
    ["M9", 1013.115, 168.860],
    ["M9", 38.115, 181.860],
    ["M9", 38.115, 187.860],
    ["M9", 38.115, 193.860],
    ["M9", 88.115, 181.860],
    ["M9", 88.115, 187.860],
    ["M9", 88.115, 193.860],
    ["M9", 138.115, 181.860],
    ["M9", 138.115, 187.860],
    ["M9", 138.115, 193.860],
    ["M9", 188.115, 181.860],
    ["M9", 188.115, 187.860],
    ["M9", 188.115, 193.860],
    ["M9", 238.115, 181.860],
    ["M9", 238.115, 187.860],
    ["M9", 238.115, 193.860],
    ["M9", 288.115, 181.860],
    ["M9", 288.115, 187.860],
    ["M9", 288.115, 193.860],
    ["M9", 338.115, 181.860],
    ["M9", 338.115, 187.860],
    ["M9", 338.115, 193.860],
    ["M9", 388.115, 181.860],
    ["M9", 388.115, 187.860],
    ["M9", 388.115, 193.860],
    ["M9", 438.115, 181.860],
    ["M9", 438.115, 187.860],
    ["M9", 438.115, 193.860],
    ["M9", 488.115, 181.860],
    ["M9", 488.115, 187.860],
    ["M9", 488.115, 193.860],
    ["M9", 538.115, 181.860],
    ["M9", 538.115, 187.860],
    ["M9", 538.115, 193.860],
    ["M9", 588.115, 181.860],
    ["M9", 588.115, 187.860],
    ["M9", 588.115, 193.860],
    ["M9", 638.115, 181.860],
    ["M9", 638.115, 187.860],
    ["M9", 638.115, 193.860],
    ["M9", 688.115, 181.860],
    ["M9", 688.115, 187.860],
    ["M9", 688.115, 193.860],
    ["M9", 738.115, 181.860],
    ["M9", 738.115, 187.860],
    ["M9", 738.115, 193.860],
    ["M9", 788.115, 181.860],
    ["M9", 788.115, 187.860],
    ["M9", 788.115, 193.860],
    ["M9", 838.115, 181.860],
    ["M9", 838.115, 187.860],
    ["M9", 838.115, 193.860],
    ["M9", 888.115, 181.860],
    ["M9", 888.115, 187.860],
    ["M9", 888.115, 193.860],
    ["M9", 938.115, 181.860],
    ["M9", 938.115, 187.860],
    ["M9", 938.115, 193.860],
    ["M9", 988.115, 181.860],
    ["M9", 988.115, 187.860],
    ["M9", 988.115, 193.860],
    ["M9", 13.115, 206.860],
    ["M9", 13.115, 212.860],
    ["M9", 13.115, 218.860],
    ["M9", 63.115, 206.860],
    ["M9", 63.115, 212.860],
    ["M9", 63.115, 218.860],
    ["M9", 113.115, 206.860],
    ["M9", 113.115, 212.860],
    ["M9", 113.115, 218.860],
    ["M9", 163.115, 206.860],
    ["M9", 163.115, 212.860],
    ["M9", 163.115, 218.860],
    ["M9", 213.115, 206.860],
    ["M9", 213.115, 212.860],
    ["M9", 213.115, 218.860],
    ["M9", 263.115, 206.860],
    ["M9", 263.115, 212.860],
    ["M9", 263.115, 218.860],
    ["M9", 313.115, 206.860],
    ["M9", 313.115, 212.860],
    ["M9", 313.115, 218.860],
    ["M9", 363.115, 206.860],
    ["M9", 363.115, 212.860],
    ["M9", 363.115, 218.860],
    ["M9", 413.115, 206.860],
    ["M9", 413.115, 212.860],
    ["M9", 413.115, 218.860],
    ["M9", 463.115, 206.860],
    ["M9", 463.115, 212.860],
    ["M9", 463.115, 218.860],
    ["M9", 513.115, 206.860],
    ["M9", 513.115, 212.860],
    ["M9", 513.115, 218.860],
    ["M9", 563.115, 206.860],
    ["M9", 563.115, 212.860],
    ["M9", 563.115, 218.860],
    ["M9", 613.115, 206.860],
    ["M9", 613.115, 212.860],
    ["M9", 613.115, 218.860],
    ["M9", 663.115, 206.860],
    ["M9", 663.115, 212.860],
    ["M9", 663.115, 218.860],
    ["M9", 713.115, 206.860],
    ["M9", 713.115, 212.860],
    ["M9", 713.115, 218.860],
    ["M9", 763.115, 206.860],
    ["M9", 763.115, 212.860],
    ["M9", 763.115, 218.860],
    ["M9", 813.115, 206.860],
    ["M9", 813.115, 212.860],
    ["M9", 813.115, 218.860],
    ["M9", 863.115, 206.860],
    ["M9", 863.115, 212.860],
    ["M9", 863.115, 218.860],
    ["M9", 913.115, 206.860],
    ["M9", 913.115, 212.860],
    ["M9", 913.115, 218.860],
    ["M9", 963.115, 206.860],
    ["M9", 963.115, 212.860],
    ["M9", 963.115, 218.860],
    ["M9", 1013.115, 206.860],
    ["M9", 1013.115, 212.860],
    ["M9", 1013.115, 218.860]
]
sources.VSS = [
    ["M9", 44.365, 6.860],
    ["M9", 44.365, 12.860],
    ["M9", 44.365, 18.860],
    ["M9", 94.365, 6.860],
    ["M9", 94.365, 12.860],
    ["M9", 94.365, 18.860],
    ["M9", 144.365, 6.860],
    ["M9", 144.365, 12.860],
    ["M9", 144.365, 18.860],
    ["M9", 194.365, 6.860],
    ["M9", 194.365, 12.860],
    ["M9", 194.365, 18.860],
    ["M9", 244.365, 6.860],
    ["M9", 244.365, 12.860],
    ["M9", 244.365, 18.860],
    ["M9", 294.365, 6.860],
    ["M9", 294.365, 12.860],
    ["M9", 294.365, 18.860],
    ["M9", 344.365, 6.860],
    ["M9", 344.365, 12.860],
    ["M9", 344.365, 18.860],
    ["M9", 394.365, 6.860],
    ["M9", 394.365, 12.860],
    ["M9", 394.365, 18.860],
    ["M9", 444.365, 6.860],
    ["M9", 444.365, 12.860],
    ["M9", 444.365, 18.860],
    ["M9", 494.365, 6.860],
    ["M9", 494.365, 12.860],
    ["M9", 494.365, 18.860],
    ["M9", 544.365, 6.860],
    ["M9", 544.365, 12.860],
    ["M9", 544.365, 18.860],
    ["M9", 594.365, 6.860],
    ["M9", 594.365, 12.860],
    ["M9", 594.365, 18.860],
    ["M9", 644.365, 6.860],
    ["M9", 644.365, 12.860],
    ["M9", 644.365, 18.860],
    ["M9", 694.365, 6.860],
    ["M9", 694.365, 12.860],
    ["M9", 694.365, 18.860],
    ["M9", 744.365, 6.860],
    ["M9", 744.365, 12.860],
    ["M9", 744.365, 18.860],
    ["M9", 794.365, 6.860],
    ["M9", 794.365, 12.860],
    ["M9", 794.365, 18.860],
    ["M9", 844.365, 6.860],
    ["M9", 844.365, 12.860],
    ["M9", 844.365, 18.860],
    ["M9", 894.365, 6.860],
    ["M9", 894.365, 12.860],
    ["M9", 894.365, 18.860],
    ["M9", 944.365, 6.860],
    ["M9", 944.365, 12.860],
    ["M9", 944.365, 18.860],
    ["M9", 994.365, 6.860],
    ["M9", 994.365, 12.860],
    ["M9", 994.365, 18.860],
    ["M9", 19.365, 31.860],
    ["M9", 19.365, 37.860],
    ["M9", 19.365, 43.860],
    ["M9", 69.365, 31.860],
    ["M9", 69.365, 37.860],
    ["M9", 69.365, 43.860],
    ["M9", 119.365, 31.860],
    ["M9", 119.365, 37.860],
    ["M9", 119.365, 43.860],
    ["M9", 169.365, 31.860],
    ["M9", 169.365, 37.860],
    ["M9", 169.365, 43.860],
    ["M9", 219.365, 31.860],
    ["M9", 219.365, 37.860],
    ["M9", 219.365, 43.860],
    ["M9", 269.365, 31.860],
    ["M9", 269.365, 37.860],
    ["M9", 269.365, 43.860],
    ["M9", 319.365, 31.860],
    ["M9", 319.365, 37.860],
    ["M9", 319.365, 43.860],
    ["M9", 369.365, 31.860],
    ["M9", 369.365, 37.860],
    ["M9", 369.365, 43.860],
    ["M9", 419.365, 31.860],
    ["M9", 419.365, 37.860],
    ["M9", 419.365, 43.860],
    ["M9", 469.365, 31.860],
    ["M9", 469.365, 37.860],
    ["M9", 469.365, 43.860],
    ["M9", 519.365, 31.860],
    ["M9", 519.365, 37.860],
    ["M9", 519.365, 43.860],
    ["M9", 569.365, 31.860],
    ["M9", 569.365, 37.860],
    ["M9", 569.365, 43.860],
    ["M9", 619.365, 31.860],
    ["M9", 619.365, 37.860],
    ["M9", 619.365, 43.860],
    ["M9", 669.365, 31.860],
    ["M9", 669.365, 37.860],
    ["M9", 669.365, 43.860],
    ["M9", 719.365, 31.860],
    ["M9", 719.365, 37.860],
    ["M9", 719.365, 43.860],
    ["M9", 769.365, 31.860],
    ["M9", 769.365, 37.860],
    ["M9", 769.365, 43.860],
    ["M9", 819.365, 31.860],
    ["M9", 819.365, 37.860],
    ["M9", 819.365, 43.860],
    ["M9", 869.365, 31.860],
    ["M9", 869.365, 37.860],
    ["M9", 869.365, 43.860],
    ["M9", 919.365, 31.860],
    ["M9", 919.365, 37.860],
    ["M9", 919.365, 43.860],
    ["M9", 969.365, 31.860],
    ["M9", 969.365, 37.860],
    ["M9", 969.365, 43.860],
    ["M9", 1019.365, 31.860],
    ["M9", 1019.365, 37.860],
    ["M9", 1019.365, 43.860],
    ["M9", 44.365, 56.860],
    ["M9", 44.365, 62.860],
    ["M9", 44.365, 68.860],
    ["M9", 94.365, 56.860],
    ["M9", 94.365, 62.860],
    ["M9", 94.365, 68.860],
    ["M9", 144.365, 56.860],
    ["M9", 144.365, 62.860],
    ["M9", 144.365, 68.860],
    ["M9", 194.365, 56.860],
    ["M9", 194.365, 62.860],
    ["M9", 194.365, 68.860],
    ["M9", 244.365, 56.860],
    ["M9", 244.365, 62.860],
    ["M9", 244.365, 68.860],
    ["M9", 294.365, 56.860],
    ["M9", 294.365, 62.860],
    ["M9", 294.365, 68.860],
    ["M9", 344.365, 56.860],
    ["M9", 344.365, 62.860],
    ["M9", 344.365, 68.860],
    ["M9", 394.365, 56.860],
    ["M9", 394.365, 62.860],
    ["M9", 394.365, 68.860],
    ["M9", 444.365, 56.860],
    ["M9", 444.365, 62.860],
    ["M9", 444.365, 68.860],
    ["M9", 494.365, 56.860],
    ["M9", 494.365, 62.860],
    ["M9", 494.365, 68.860],
    ["M9", 544.365, 56.860],
    ["M9", 544.365, 62.860],
    ["M9", 544.365, 68.860],
    ["M9", 594.365, 56.860],
    ["M9", 594.365, 62.860],
    ["M9", 594.365, 68.860],
    ["M9", 644.365, 56.860],
    ["M9", 644.365, 62.860],
    ["M9", 644.365, 68.860],
    ["M9", 694.365, 56.860],
    ["M9", 694.365, 62.860],
    ["M9", 694.365, 68.860],
    ["M9", 744.365, 56.860],
    ["M9", 744.365, 62.860],
    ["M9", 744.365, 68.860],
    ["M9", 794.365, 56.860],
    ["M9", 794.365, 62.860],
    ["M9", 794.365, 68.860],
    ["M9", 844.365, 56.860],
    ["M9", 844.365, 62.860],
    ["M9", 844.365, 68.860],
    ["M9", 894.365, 56.860],
    ["M9", 894.365, 62.860],
    ["M9", 894.365, 68.860],
    ["M9", 944.365, 56.860],
    ["M9", 944.365, 62.860],
    ["M9", 944.365, 68.860],
    ["M9", 994.365, 56.860],
    ["M9", 994.365, 62.860],
    ["M9", 994.365, 68.860],
    ["M9", 19.365, 81.860],
    ["M9", 19.365, 87.860],
    ["M9", 19.365, 93.860],
    ["M9", 69.365, 81.860],
    ["M9", 69.365, 87.860],
    ["M9", 69.365, 93.860],
    ["M9", 119.365, 81.860],
    ["M9", 119.365, 87.860],
    ["M9", 119.365, 93.860],
    ["M9", 169.365, 81.860],
    ["M9", 169.365, 87.860],
    ["M9", 169.365, 93.860],
    ["M9", 219.365, 81.860],
    ["M9", 219.365, 87.860],
    ["M9", 219.365, 93.860],
    ["M9", 269.365, 81.860],
    ["M9", 269.365, 87.860],
    ["M9", 269.365, 93.860],
    ["M9", 319.365, 81.860],
    ["M9", 319.365, 87.860],
    ["M9", 319.365, 93.860],
    ["M9", 369.365, 81.860],
    ["M9", 369.365, 87.860],
    ["M9", 369.365, 93.860],
    ["M9", 419.365, 81.860],
    ["M9", 419.365, 87.860],
    ["M9", 419.365, 93.860],
    ["M9", 469.365, 81.860],
    ["M9", 469.365, 87.860],
    ["M9", 469.365, 93.860],
    ["M9", 519.365, 81.860],
    ["M9", 519.365, 87.860],
    ["M9", 519.365, 93.860],
    ["M9", 569.365, 81.860],
    ["M9", 569.365, 87.860],
    ["M9", 569.365, 93.860],
    ["M9", 619.365, 81.860],
    ["M9", 619.365, 87.860],
    ["M9", 619.365, 93.860],
    ["M9", 669.365, 81.860],
    ["M9", 669.365, 87.860],
    ["M9", 669.365, 93.860],
    ["M9", 719.365, 81.860],
    ["M9", 719.365, 87.860],
    ["M9", 719.365, 93.860],
    ["M9", 769.365, 81.860],
    ["M9", 769.365, 87.860],
    ["M9", 769.365, 93.860],
    ["M9", 819.365, 81.860],
    ["M9", 819.365, 87.860],
    ["M9", 819.365, 93.860],
    ["M9", 869.365, 81.860],
    ["M9", 869.365, 87.860],
    ["M9", 869.365, 93.860],
    ["M9", 919.365, 81.860],
    ["M9", 919.365, 87.860],
    ["M9", 919.365, 93.860],
    ["M9", 969.365, 81.860],
    ["M9", 969.365, 87.860],
    ["M9", 969.365, 93.860],
    ["M9", 1019.365, 81.860],
    ["M9", 1019.365, 87.860],
    ["M9", 1019.365, 93.860],
    ["M9", 44.365, 106.860],
    ["M9", 44.365, 112.860],
    ["M9", 44.365, 118.860],
    ["M9", 94.365, 106.860],
    ["M9", 94.365, 112.860],
    ["M9", 94.365, 118.860],
    ["M9", 144.365, 106.860],
    ["M9", 144.365, 112.860],
    ["M9", 144.365, 118.860],
    ["M9", 194.365, 106.860],
    ["M9", 194.365, 112.860],
    ["M9", 194.365, 118.860],
    ["M9", 244.365, 106.860],
    ["M9", 244.365, 112.860],
    ["M9", 244.365, 118.860],
    ["M9", 294.365, 106.860],
    ["M9", 294.365, 112.860],
    ["M9", 294.365, 118.860],
    ["M9", 344.365, 106.860],
    ["M9", 344.365, 112.860],
    ["M9", 344.365, 118.860],
    ["M9", 394.365, 106.860],
    ["M9", 394.365, 112.860],
    ["M9", 394.365, 118.860],
    ["M9", 444.365, 106.860],
    ["M9", 444.365, 112.860],
    ["M9", 444.365, 118.860],
    ["M9", 494.365, 106.860],
    ["M9", 494.365, 112.860],
    ["M9", 494.365, 118.860],
    ["M9", 544.365, 106.860],
    ["M9", 544.365, 112.860],
    ["M9", 544.365, 118.860],
    ["M9", 594.365, 106.860],
    ["M9", 594.365, 112.860],
    ["M9", 594.365, 118.860],
    ["M9", 644.365, 106.860],
    ["M9", 644.365, 112.860],
    ["M9", 644.365, 118.860],
    ["M9", 694.365, 106.860],
    ["M9", 694.365, 112.860],
    ["M9", 694.365, 118.860],
    ["M9", 744.365, 106.860],
    ["M9", 744.365, 112.860],
    ["M9", 744.365, 118.860],
    ["M9", 794.365, 106.860],
    ["M9", 794.365, 112.860],
    ["M9", 794.365, 118.860],
    ["M9", 844.365, 106.860],
    ["M9", 844.365, 112.860],
    ["M9", 844.365, 118.860],
    ["M9", 894.365, 106.860],
    ["M9", 894.365, 112.860],
    ["M9", 894.365, 118.860],
    ["M9", 944.365, 106.860],
    ["M9", 944.365, 112.860],
    ["M9", 944.365, 118.860],
    ["M9", 994.365, 106.860],
    ["M9", 994.365, 112.860],
    ["M9", 994.365, 118.860],
    ["M9", 19.365, 131.860],
    ["M9", 19.365, 137.860],
    ["M9", 19.365, 143.860],
    ["M9", 69.365, 131.860],
    ["M9", 69.365, 137.860],
    ["M9", 69.365, 143.860],
    ["M9", 119.365, 131.860],
    ["M9", 119.365, 137.860],
    ["M9", 119.365, 143.860],
    ["M9", 169.365, 131.860],
    ["M9", 169.365, 137.860],
    ["M9", 169.365, 143.860],
    ["M9", 219.365, 131.860],
    ["M9", 219.365, 137.860],
    ["M9", 219.365, 143.860],
    ["M9", 269.365, 131.860],
    ["M9", 269.365, 137.860],
    ["M9", 269.365, 143.860],
    ["M9", 319.365, 131.860],
    ["M9", 319.365, 137.860],
    ["M9", 319.365, 143.860],
    ["M9", 369.365, 131.860],
    ["M9", 369.365, 137.860],
    ["M9", 369.365, 143.860],
    ["M9", 419.365, 131.860],
    ["M9", 419.365, 137.860],
    ["M9", 419.365, 143.860],
    ["M9", 469.365, 131.860],
    ["M9", 469.365, 137.860],
    ["M9", 469.365, 143.860],
    ["M9", 519.365, 131.860],
    ["M9", 519.365, 137.860],
    ["M9", 519.365, 143.860],
    ["M9", 569.365, 131.860],
    ["M9", 569.365, 137.860],
    ["M9", 569.365, 143.860],
    ["M9", 619.365, 131.860],
    ["M9", 619.365, 137.860],
    ["M9", 619.365, 143.860],
    ["M9", 669.365, 131.860],
    ["M9", 669.365, 137.860],
    ["M9", 669.365, 143.860],
    ["M9", 719.365, 131.860],
    ["M9", 719.365, 137.860],
    ["M9", 719.365, 143.860],
    ["M9", 769.365, 131.860],
    ["M9", 769.365, 137.860],
    ["M9", 769.365, 143.860],
    ["M9", 819.365, 131.860],
    ["M9", 819.365, 137.860],
    ["M9", 819.365, 143.860],
    ["M9", 869.365, 131.860],
    ["M9", 869.365, 137.860],
    ["M9", 869.365, 143.860],
    ["M9", 919.365, 131.860],
    ["M9", 919.365, 137.860],
    ["M9", 919.365, 143.860],
    ["M9", 969.365, 131.860],
    ["M9", 969.365, 137.860],
    ["M9", 969.365, 143.860],
    ["M9", 1019.365, 131.860],
    ["M9", 1019.365, 137.860],
    ["M9", 1019.365, 143.860],
    ["M9", 44.365, 156.860],
    ["M9", 44.365, 162.860],
    ["M9", 44.365, 168.860],
    ["M9", 94.365, 156.860],
    ["M9", 94.365, 162.860],
    ["M9", 94.365, 168.860],
    ["M9", 144.365, 156.860],
    ["M9", 144.365, 162.860],
    ["M9", 144.365, 168.860],
    ["M9", 194.365, 156.860],
    ["M9", 194.365, 162.860],
    ["M9", 194.365, 168.860],
    ["M9", 244.365, 156.860],
    ["M9", 244.365, 162.860],
    ["M9", 244.365, 168.860],
    ["M9", 294.365, 156.860],
    ["M9", 294.365, 162.860],
    ["M9", 294.365, 168.860],
    ["M9", 344.365, 156.860],
    ["M9", 344.365, 162.860],
    ["M9", 344.365, 168.860],
    ["M9", 394.365, 156.860],
    ["M9", 394.365, 162.860],
    ["M9", 394.365, 168.860],
    ["M9", 444.365, 156.860],
    ["M9", 444.365, 162.860],
    ["M9", 444.365, 168.860],
    ["M9", 494.365, 156.860],
    ["M9", 494.365, 162.860],
    ["M9", 494.365, 168.860],
    ["M9", 544.365, 156.860],
    ["M9", 544.365, 162.860],
    ["M9", 544.365, 168.860],
    ["M9", 594.365, 156.860],
    ["M9", 594.365, 162.860],
    ["M9", 594.365, 168.860],
    ["M9", 644.365, 156.860],
    ["M9", 644.365, 162.860],
    ["M9", 644.365, 168.860],
    ["M9", 694.365, 156.860],
    ["M9", 694.365, 162.860],
    ["M9", 694.365, 168.860],
    ["M9", 744.365, 156.860],
    ["M9", 744.365, 162.860],
    ["M9", 744.365, 168.860],
    ["M9", 794.365, 156.860],
    ["M9", 794.365, 162.860],
    ["M9", 794.365, 168.860],
    ["M9", 844.365, 156.860],
    ["M9", 844.365, 162.860],
    ["M9", 844.365, 168.860],
    ["M9", 894.365, 156.860],
    ["M9", 894.365, 162.860],
    ["M9", 894.365, 168.860],
    ["M9", 944.365, 156.860],
    ["M9", 944.365, 162.860],
    ["M9", 944.365, 168.860],
    ["M9", 994.365, 156.860],
    ["M9", 994.365, 162.860],
    ["M9", 994.365, 168.860],
    ["M9", 19.365, 181.860],
    ["M9", 19.365, 187.860],
    ["M9", 19.365, 193.860],
    ["M9", 69.365, 181.860],
    ["M9", 69.365, 187.860],
    ["M9", 69.365, 193.860],
    ["M9", 119.365, 181.860],
    ["M9", 119.365, 187.860],
    ["M9", 119.365, 193.860],
    ["M9", 169.365, 181.860],
    ["M9", 169.365, 187.860],
    ["M9", 169.365, 193.860],
    ["M9", 219.365, 181.860],
    ["M9", 219.365, 187.860],
    ["M9", 219.365, 193.860],
    ["M9", 269.365, 181.860],
    ["M9", 269.365, 187.860],
    ["M9", 269.365, 193.860],
    ["M9", 319.365, 181.860],
    ["M9", 319.365, 187.860],
    ["M9", 319.365, 193.860],
    ["M9", 369.365, 181.860],
    ["M9", 369.365, 187.860],
    ["M9", 369.365, 193.860],
    ["M9", 419.365, 181.860],
    ["M9", 419.365, 187.860],
    ["M9", 419.365, 193.860],
    ["M9", 469.365, 181.860],
    ["M9", 469.365, 187.860],
    ["M9", 469.365, 193.860],
    ["M9", 519.365, 181.860],
    ["M9", 519.365, 187.860],
    ["M9", 519.365, 193.860],
    ["M9", 569.365, 181.860],
    ["M9", 569.365, 187.860],
    ["M9", 569.365, 193.860],
    ["M9", 619.365, 181.860],
    ["M9", 619.365, 187.860],
    ["M9", 619.365, 193.860],
    ["M9", 669.365, 181.860],
    ["M9", 669.365, 187.860],
    ["M9", 669.365, 193.860],
    ["M9", 719.365, 181.860],
    ["M9", 719.365, 187.860],
    ["M9", 719.365, 193.860],
    ["M9", 769.365, 181.860],
    ["M9", 769.365, 187.860],
    ["M9", 769.365, 193.860],
    ["M9", 819.365, 181.860],
    ["M9", 819.365, 187.860],
    ["M9", 819.365, 193.860],
    ["M9", 869.365, 181.860],
    ["M9", 869.365, 187.860],
    ["M9", 869.365, 193.860],
    ["M9", 919.365, 181.860],
    ["M9", 919.365, 187.860],
    ["M9", 919.365, 193.860],
    ["M9", 969.365, 181.860],
    ["M9", 969.365, 187.860],
    ["M9", 969.365, 193.860],
    ["M9", 1019.365, 181.860],
    ["M9", 1019.365, 187.860],
    ["M9", 1019.365, 193.860],
    ["M9", 44.365, 206.860],
    ["M9", 44.365, 212.860],
    ["M9", 44.365, 218.860],
    ["M9", 94.365, 206.860],
    ["M9", 94.365, 212.860],
    ["M9", 94.365, 218.860],
    ["M9", 144.365, 206.860],
    ["M9", 144.365, 212.860],
    ["M9", 144.365, 218.860],
    ["M9", 194.365, 206.860],
    ["M9", 194.365, 212.860],
    ["M9", 194.365, 218.860],
    ["M9", 244.365, 206.860],
    ["M9", 244.365, 212.860],
    ["M9", 244.365, 218.860],
    ["M9", 294.365, 206.860],
    ["M9", 294.365, 212.860],
    ["M9", 294.365, 218.860],
    ["M9", 344.365, 206.860],
    ["M9", 344.365, 212.860],
    ["M9", 344.365, 218.860],
    ["M9", 394.365, 206.860],
    ["M9", 394.365, 212.860],
    ["M9", 394.365, 218.860],
    ["M9", 444.365, 206.860],
    ["M9", 444.365, 212.860],
    ["M9", 444.365, 218.860],
    ["M9", 494.365, 206.860],
    ["M9", 494.365, 212.860],
    ["M9", 494.365, 218.860],
    ["M9", 544.365, 206.860],
    ["M9", 544.365, 212.860],
    ["M9", 544.365, 218.860],
    ["M9", 594.365, 206.860],
    ["M9", 594.365, 212.860],
    ["M9", 594.365, 218.860],
    ["M9", 644.365, 206.860],
    ["M9", 644.365, 212.860],
    ["M9", 644.365, 218.860],
    ["M9", 694.365, 206.860],
    ["M9", 694.365, 212.860],
    ["M9", 694.365, 218.860],
    ["M9", 744.365, 206.860],
    ["M9", 744.365, 212.860],
    ["M9", 744.365, 218.860],
    ["M9", 794.365, 206.860],
    ["M9", 794.365, 212.860],
    ["M9", 794.365, 218.860],
    ["M9", 844.365, 206.860],
    ["M9", 844.365, 212.860],
    ["M9", 844.365, 218.860],
    ["M9", 894.365, 206.860],
    ["M9", 894.365, 212.860],
    ["M9", 894.365, 218.860],
    ["M9", 944.365, 206.860],
    ["M9", 944.365, 212.860],
    ["M9", 944.365, 218.860],
    ["M9", 994.365, 206.860],
    ["M9", 994.365, 212.860],
    ["M9", 994.365, 218.860]
]
