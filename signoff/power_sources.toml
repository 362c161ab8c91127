# Feed points where the chip's M8 straps cross the block's M7 straps,
# one VDD and one VSS strap every 30.0 um; written by scripts/power_sources.tcl
[power]
sources.VDD = [
    ["M7", 8.480, 7.500],
    ["M7", 19.280, 7.500],
    ["M7", 30.080, 7.500],
    ["M7", 40.880, 7.500],
    ["M7", 51.680, 7.500],
    ["M7", 62.480, 7.500],
    ["M7", 73.280, 7.500],
    ["M7", 84.080, 7.500],
    ["M7", 94.880, 7.500],
    ["M7", 105.680, 7.500],
    ["M7", 116.480, 7.500],
    ["M7", 127.280, 7.500],
    ["M7", 138.080, 7.500],
    ["M7", 148.880, 7.500],
    ["M7", 159.680, 7.500],
    ["M7", 170.480, 7.500],
    ["M7", 181.280, 7.500],
    ["M7", 192.080, 7.500],
    ["M7", 202.880, 7.500],
    ["M7", 213.680, 7.500],
    ["M7", 224.480, 7.500],
    ["M7", 235.280, 7.500],
    ["M7", 246.080, 7.500],
    ["M7", 256.880, 7.500],
    ["M7", 267.680, 7.500],
    ["M7", 278.480, 7.500],
    ["M7", 289.280, 7.500],
    ["M7", 300.080, 7.500],
    ["M7", 310.880, 7.500],
    ["M7", 8.480, 37.500],
    ["M7", 19.280, 37.500],
    ["M7", 30.080, 37.500],
    ["M7", 40.880, 37.500],
    ["M7", 51.680, 37.500],
    ["M7", 62.480, 37.500],
    ["M7", 73.280, 37.500],
    ["M7", 84.080, 37.500],
    ["M7", 94.880, 37.500],
    ["M7", 105.680, 37.500],
    ["M7", 116.480, 37.500],
    ["M7", 127.280, 37.500],
    ["M7", 138.080, 37.500],
    ["M7", 148.880, 37.500],
    ["M7", 159.680, 37.500],
    ["M7", 170.480, 37.500],
    ["M7", 181.280, 37.500],
    ["M7", 192.080, 37.500],
    ["M7", 202.880, 37.500],
    ["M7", 213.680, 37.500],
    ["M7", 224.480, 37.500],
    ["M7", 235.280, 37.500],
    ["M7", 246.080, 37.500],
    ["M7", 256.880, 37.500],
    ["M7", 267.680, 37.500],
    ["M7", 278.480, 37.500],
    ["M7", 289.280, 37.500],
    ["M7", 300.080, 37.500],
    ["M7", 310.880, 37.500],
    ["M7", 8.480, 67.500],
    ["M7", 19.280, 67.500],
    ["M7", 30.080, 67.500],
    ["M7", 40.880, 67.500],
    ["M7", 51.680, 67.500],
    ["M7", 62.480, 67.500],
    ["M7", 73.280, 67.500],
    ["M7", 84.080, 67.500],
    ["M7", 94.880, 67.500],
    ["M7", 105.680, 67.500],
    ["M7", 116.480, 67.500],
    ["M7", 127.280, 67.500],
    ["M7", 138.080, 67.500],
    ["M7", 148.880, 67.500],
    ["M7", 159.680, 67.500],
    ["M7", 170.480, 67.500],
    ["M7", 181.280, 67.500],
    ["M7", 192.080, 67.500],
    ["M7", 202.880, 67.500],
    ["M7", 213.680, 67.500],
    ["M7", 224.480, 67.500],
    ["M7", 235.280, 67.500],
    ["M7", 246.080, 67.500],
    ["M7", 256.880, 67.500],
    ["M7", 267.680, 67.500],
    ["M7", 278.480, 67.500],
    ["M7", 289.280, 67.500],
    ["M7", 300.080, 67.500],
    ["M7", 310.880, 67.500],
    ["M7", 8.480, 97.500],
    ["M7", 19.280, 97.500],
    ["M7", 30.080, 97.500],
    ["M7", 40.880, 97.500],
    ["M7", 51.680, 97.500],
    ["M7", 62.480, 97.500],
    ["M7", 73.280, 97.500],
    ["M7", 84.080, 97.500],
    ["M7", 94.880, 97.500],
    ["M7", 105.680, 97.500],
    ["M7", 116.480, 97.500],
    ["M7", 127.280, 97.500],
    ["M7", 138.080, 97.500],
    ["M7", 148.880, 97.500],
    ["M7", 159.680, 97.500],
    ["M7", 170.480, 97.500],
    ["M7", 181.280, 97.500],
    ["M7", 192.080, 97.500],
    ["M7", 202.880, 97.500],
    ["M7", 213.680, 97.500],
    ["M7", 224.480, 97.500],
    ["M7", 235.280, 97.500],
    ["M7", 246.080, 97.500],
    ["M7", 256.880, 97.500],
    ["M7", 267.680, 97.500],
    ["M7", 278.480, 97.500],
    ["M7", 289.280, 97.500],
    ["M7", 300.080, 97.500],
    ["M7", 310.880, 97.500],
    ["M7", 8.480, 127.500],
    ["M7", 19.280, 127.500],
    ["M7", 30.080, 127.500],
    ["M7", 40.880, 127.500],
    ["M7", 51.680, 127.500],
    ["M7", 62.480, 127.500],
    ["M7", 73.280, 127.500],
    ["M7", 84.080, 127.500],
    ["M7", 94.880, 127.500],
    ["M7", 105.680, 127.500],
    ["M7", 116.480, 127.500],
    ["M7", 127.280, 127.500],
    ["M7", 138.080, 127.500],
    ["M7", 148.880, 127.500],
    ["M7", 159.680, 127.500],
    ["M7", 170.480, 127.500],
    ["M7", 8.480, 157.500],
    ["M7", 19.280, 157.500],
    ["M7", 30.080, 157.500],
    ["M7", 40.880, 157.500],
    ["M7", 51.680, 157.500],
    ["M7", 62.480, 157.500],
    ["M7", 73.280, 157.500],
    ["M7", 84.080, 157.500],
    ["M7", 94.880, 157.500],
    ["M7", 105.680, 157.500],
    ["M7", 116.480, 157.500],
    ["M7", 127.280, 157.500],
    ["M7", 138.080, 157.500],
    ["M7", 148.880, 157.500],
    ["M7", 159.680, 157.500],
    ["M7", 170.480, 157.500],
    ["M7", 8.480, 187.500],
    ["M7", 19.280, 187.500],
    ["M7", 30.080, 187.500],
    ["M7", 40.880, 187.500],
    ["M7", 51.680, 187.500],
    ["M7", 62.480, 187.500],
    ["M7", 73.280, 187.500],
    ["M7", 84.080, 187.500],
    ["M7", 94.880, 187.500],
    ["M7", 105.680, 187.500],
    ["M7", 116.480, 187.500],
    ["M7", 127.280, 187.500],
    ["M7", 138.080, 187.500],
    ["M7", 148.880, 187.500],
    ["M7", 159.680, 187.500],
    ["M7", 170.480, 187.500],
    ["M7", 8.480, 217.500],
    ["M7", 19.280, 217.500],
    ["M7", 30.080, 217.500],
    ["M7", 40.880, 217.500],
    ["M7", 51.680, 217.500],
    ["M7", 62.480, 217.500],
    ["M7", 73.280, 217.500],
    ["M7", 84.080, 217.500],
    ["M7", 94.880, 217.500],
    ["M7", 105.680, 217.500],
    ["M7", 116.480, 217.500],
    ["M7", 127.280, 217.500],
    ["M7", 138.080, 217.500],
    ["M7", 148.880, 217.500],
    ["M7", 159.680, 217.500],
    ["M7", 170.480, 217.500],
    ["M7", 8.480, 247.500],
    ["M7", 19.280, 247.500],
    ["M7", 30.080, 247.500],
    ["M7", 40.880, 247.500],
    ["M7", 51.680, 247.500],
    ["M7", 62.480, 247.500],
    ["M7", 73.280, 247.500],
    ["M7", 84.080, 247.500],
    ["M7", 94.880, 247.500],
    ["M7", 105.680, 247.500],
    ["M7", 116.480, 247.500],
    ["M7", 127.280, 247.500],
    ["M7", 138.080, 247.500],
    ["M7", 148.880, 247.500],
    ["M7", 159.680, 247.500],
    ["M7", 170.480, 247.500]
]
sources.VSS = [
    ["M7", 3.080, 22.500],
    ["M7", 13.880, 22.500],
    ["M7", 24.680, 22.500],
    ["M7", 35.480, 22.500],
    ["M7", 46.280, 22.500],
    ["M7", 57.080, 22.500],
    ["M7", 67.880, 22.500],
    ["M7", 78.680, 22.500],
    ["M7", 89.480, 22.500],
    ["M7", 100.280, 22.500],
    ["M7", 111.080, 22.500],
    ["M7", 121.880, 22.500],
    ["M7", 132.680, 22.500],
    ["M7", 143.480, 22.500],
    ["M7", 154.280, 22.500],
    ["M7", 165.080, 22.500],
    ["M7", 175.880, 22.500],
    ["M7", 186.680, 22.500],
    ["M7", 197.480, 22.500],
    ["M7", 208.280, 22.500],
    ["M7", 219.080, 22.500],
    ["M7", 229.880, 22.500],
    ["M7", 240.680, 22.500],
    ["M7", 251.480, 22.500],
    ["M7", 262.280, 22.500],
    ["M7", 273.080, 22.500],
    ["M7", 283.880, 22.500],
    ["M7", 294.680, 22.500],
    ["M7", 305.480, 22.500],
    ["M7", 316.280, 22.500],
    ["M7", 3.080, 52.500],
    ["M7", 13.880, 52.500],
    ["M7", 24.680, 52.500],
    ["M7", 35.480, 52.500],
    ["M7", 46.280, 52.500],
    ["M7", 57.080, 52.500],
    ["M7", 67.880, 52.500],
    ["M7", 78.680, 52.500],
    ["M7", 89.480, 52.500],
    ["M7", 100.280, 52.500],
    ["M7", 111.080, 52.500],
    ["M7", 121.880, 52.500],
    ["M7", 132.680, 52.500],
    ["M7", 143.480, 52.500],
    ["M7", 154.280, 52.500],
    ["M7", 165.080, 52.500],
    ["M7", 175.880, 52.500],
    ["M7", 186.680, 52.500],
    ["M7", 197.480, 52.500],
    ["M7", 208.280, 52.500],
    ["M7", 219.080, 52.500],
    ["M7", 229.880, 52.500],
    ["M7", 240.680, 52.500],
    ["M7", 251.480, 52.500],
    ["M7", 262.280, 52.500],
    ["M7", 273.080, 52.500],
    ["M7", 283.880, 52.500],
    ["M7", 294.680, 52.500],
    ["M7", 305.480, 52.500],
    ["M7", 316.280, 52.500],
    ["M7", 3.080, 82.500],
    ["M7", 13.880, 82.500],
    ["M7", 24.680, 82.500],
    ["M7", 35.480, 82.500],
    ["M7", 46.280, 82.500],
    ["M7", 57.080, 82.500],
    ["M7", 67.880, 82.500],
    ["M7", 78.680, 82.500],
    ["M7", 89.480, 82.500],
    ["M7", 100.280, 82.500],
    ["M7", 111.080, 82.500],
    ["M7", 121.880, 82.500],
    ["M7", 132.680, 82.500],
    ["M7", 143.480, 82.500],
    ["M7", 154.280, 82.500],
    ["M7", 165.080, 82.500],
    ["M7", 175.880, 82.500],
    ["M7", 186.680, 82.500],
    ["M7", 197.480, 82.500],
    ["M7", 208.280, 82.500],
    ["M7", 219.080, 82.500],
    ["M7", 229.880, 82.500],
    ["M7", 240.680, 82.500],
    ["M7", 251.480, 82.500],
    ["M7", 262.280, 82.500],
    ["M7", 273.080, 82.500],
    ["M7", 283.880, 82.500],
    ["M7", 294.680, 82.500],
    ["M7", 305.480, 82.500],
    ["M7", 316.280, 82.500],
    ["M7", 3.080, 112.500],
    ["M7", 13.880, 112.500],
    ["M7", 24.680, 112.500],
    ["M7", 35.480, 112.500],
    ["M7", 46.280, 112.500],
    ["M7", 57.080, 112.500],
    ["M7", 67.880, 112.500],
    ["M7", 78.680, 112.500],
    ["M7", 89.480, 112.500],
    ["M7", 100.280, 112.500],
    ["M7", 111.080, 112.500],
    ["M7", 121.880, 112.500],
    ["M7", 132.680, 112.500],
    ["M7", 143.480, 112.500],
    ["M7", 154.280, 112.500],
    ["M7", 165.080, 112.500],
    ["M7", 175.880, 112.500],
    ["M7", 186.680, 112.500],
    ["M7", 197.480, 112.500],
    ["M7", 208.280, 112.500],
    ["M7", 219.080, 112.500],
    ["M7", 229.880, 112.500],
    ["M7", 240.680, 112.500],
    ["M7", 251.480, 112.500],
    ["M7", 262.280, 112.500],
    ["M7", 273.080, 112.500],
    ["M7", 283.880, 112.500],
    ["M7", 294.680, 112.500],
    ["M7", 305.480, 112.500],
    ["M7", 316.280, 112.500],
    ["M7", 3.080, 142.500],
    ["M7", 13.880, 142.500],
    ["M7", 24.680, 142.500],
    ["M7", 35.480, 142.500],
    ["M7", 46.280, 142.500],
    ["M7", 57.080, 142.500],
    ["M7", 67.880, 142.500],
    ["M7", 78.680, 142.500],
    ["M7", 89.480, 142.500],
    ["M7", 100.280, 142.500],
    ["M7", 111.080, 142.500],
    ["M7", 121.880, 142.500],
    ["M7", 132.680, 142.500],
    ["M7", 143.480, 142.500],
    ["M7", 154.280, 142.500],
    ["M7", 165.080, 142.500],
    ["M7", 175.880, 142.500],
    ["M7", 3.080, 172.500],
    ["M7", 13.880, 172.500],
    ["M7", 24.680, 172.500],
    ["M7", 35.480, 172.500],
    ["M7", 46.280, 172.500],
    ["M7", 57.080, 172.500],
    ["M7", 67.880, 172.500],
    ["M7", 78.680, 172.500],
    ["M7", 89.480, 172.500],
    ["M7", 100.280, 172.500],
    ["M7", 111.080, 172.500],
    ["M7", 121.880, 172.500],
    ["M7", 132.680, 172.500],
    ["M7", 143.480, 172.500],
    ["M7", 154.280, 172.500],
    ["M7", 165.080, 172.500],
    ["M7", 175.880, 172.500],
    ["M7", 3.080, 202.500],
    ["M7", 13.880, 202.500],
    ["M7", 24.680, 202.500],
    ["M7", 35.480, 202.500],
    ["M7", 46.280, 202.500],
    ["M7", 57.080, 202.500],
    ["M7", 67.880, 202.500],
    ["M7", 78.680, 202.500],
    ["M7", 89.480, 202.500],
    ["M7", 100.280, 202.500],
    ["M7", 111.080, 202.500],
    ["M7", 121.880, 202.500],
    ["M7", 132.680, 202.500],
    ["M7", 143.480, 202.500],
    ["M7", 154.280, 202.500],
    ["M7", 165.080, 202.500],
    ["M7", 175.880, 202.500],
    ["M7", 3.080, 232.500],
    ["M7", 13.880, 232.500],
    ["M7", 24.680, 232.500],
    ["M7", 35.480, 232.500],
    ["M7", 46.280, 232.500],
    ["M7", 57.080, 232.500],
    ["M7", 67.880, 232.500],
    ["M7", 78.680, 232.500],
    ["M7", 89.480, 232.500],
    ["M7", 100.280, 232.500],
    ["M7", 111.080, 232.500],
    ["M7", 121.880, 232.500],
    ["M7", 132.680, 232.500],
    ["M7", 143.480, 232.500],
    ["M7", 154.280, 232.500],
    ["M7", 165.080, 232.500],
    ["M7", 175.880, 232.500]
]
