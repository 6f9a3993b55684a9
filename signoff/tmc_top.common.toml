# Settings of tmc_top that every layout of it shares
include = ["signoff/tmc_top.limits.toml", "signoff/tmc_block.toml"]

# SUPPLY FEED
# The chip reaches the M7 straps only at the north and south edges, where the
# block's supply pins are, so the drop is computed with the grid fed there:
# each point is the centre of the pin at one end of an M7 strap.
[power]
sources.VDD = [
    ["M7", 3.816, 0.540], ["M7", 3.816, 79.110], ["M7", 7.416, 0.540], ["M7", 7.416, 79.110],
    ["M7", 11.016, 0.540], ["M7", 11.016, 79.110], ["M7", 14.616, 0.540], ["M7", 14.616, 79.110],
    ["M7", 18.216, 0.540], ["M7", 18.216, 79.110], ["M7", 21.816, 0.540], ["M7", 21.816, 79.110],
    ["M7", 25.416, 0.540], ["M7", 25.416, 79.110], ["M7", 29.016, 0.540], ["M7", 29.016, 79.110],
    ["M7", 32.616, 0.540], ["M7", 32.616, 79.110], ["M7", 36.216, 0.540], ["M7", 36.216, 79.110],
    ["M7", 39.816, 0.540], ["M7", 39.816, 79.110], ["M7", 43.416, 0.540], ["M7", 43.416, 79.110],
    ["M7", 47.016, 0.540], ["M7", 47.016, 79.110], ["M7", 50.616, 0.540], ["M7", 50.616, 79.110],
    ["M7", 54.216, 0.540], ["M7", 54.216, 79.110], ["M7", 57.816, 0.540], ["M7", 57.816, 79.110],
    ["M7", 61.416, 0.540], ["M7", 61.416, 79.110], ["M7", 65.016, 0.540], ["M7", 65.016, 79.110],
    ["M7", 68.616, 0.540], ["M7", 68.616, 79.110], ["M7", 72.216, 0.540], ["M7", 72.216, 79.110],
    ["M7", 75.816, 0.540], ["M7", 75.816, 79.110], ["M7", 79.416, 0.540], ["M7", 79.416, 79.110],
    ["M7", 83.016, 0.540], ["M7", 83.016, 79.110], ["M7", 86.616, 0.540], ["M7", 86.616, 79.110],
    ["M7", 90.216, 0.540], ["M7", 90.216, 79.110], ["M7", 93.816, 0.540], ["M7", 93.816, 79.110],
    ["M7", 97.416, 0.540], ["M7", 97.416, 79.110], ["M7", 101.016, 0.540], ["M7", 101.016, 79.110],
    ["M7", 104.616, 0.540], ["M7", 104.616, 79.110], ["M7", 108.216, 0.540], ["M7", 108.216, 79.110],
    ["M7", 111.816, 0.540], ["M7", 111.816, 79.110], ["M7", 115.416, 0.540], ["M7", 115.416, 79.110],
    ["M7", 119.016, 0.540], ["M7", 119.016, 79.110], ["M7", 122.616, 0.540], ["M7", 122.616, 79.110],
    ["M7", 126.216, 0.540], ["M7", 126.216, 79.110], ["M7", 129.816, 0.540], ["M7", 129.816, 79.110],
    ["M7", 133.416, 0.540], ["M7", 133.416, 79.110], ["M7", 137.016, 0.540], ["M7", 137.016, 79.110],
    ["M7", 140.616, 0.540], ["M7", 140.616, 79.110], ["M7", 144.216, 0.540], ["M7", 144.216, 79.110],
    ["M7", 147.816, 0.540], ["M7", 147.816, 79.110], ["M7", 151.416, 0.540], ["M7", 151.416, 79.110],
    ["M7", 155.016, 0.540], ["M7", 155.016, 79.110], ["M7", 158.616, 0.540], ["M7", 158.616, 79.110],
    ["M7", 162.216, 0.540], ["M7", 162.216, 79.110], ["M7", 165.816, 0.540], ["M7", 165.816, 79.110],
    ["M7", 169.416, 0.540], ["M7", 169.416, 79.110], ["M7", 173.016, 0.540], ["M7", 173.016, 79.110],
    ["M7", 176.616, 0.540], ["M7", 176.616, 79.110], ["M7", 180.216, 0.540], ["M7", 180.216, 79.110],
    ["M7", 183.816, 0.540], ["M7", 183.816, 79.110], ["M7", 187.416, 0.540], ["M7", 187.416, 79.110],
    ["M7", 191.016, 0.540], ["M7", 191.016, 79.110], ["M7", 194.616, 0.540], ["M7", 194.616, 79.110],
    ["M7", 198.216, 0.540], ["M7", 198.216, 79.110], ["M7", 201.816, 0.540], ["M7", 201.816, 79.110],
    ["M7", 205.416, 0.540], ["M7", 205.416, 79.110], ["M7", 209.016, 0.540], ["M7", 209.016, 79.110],
    ["M7", 212.616, 0.540], ["M7", 212.616, 79.110], ["M7", 216.216, 0.540], ["M7", 216.216, 79.110],
    ["M7", 219.816, 0.540], ["M7", 219.816, 79.110], ["M7", 223.416, 0.540], ["M7", 223.416, 79.110],
    ["M7", 227.016, 0.540], ["M7", 227.016, 79.110], ["M7", 230.616, 0.540], ["M7", 230.616, 79.110],
    ["M7", 234.216, 0.540], ["M7", 234.216, 79.110], ["M7", 237.816, 0.540], ["M7", 237.816, 79.110],
    ["M7", 241.416, 0.540], ["M7", 241.416, 79.110], ["M7", 245.016, 0.540], ["M7", 245.016, 79.110],
    ["M7", 248.616, 0.540], ["M7", 248.616, 79.110], ["M7", 252.216, 0.540], ["M7", 252.216, 79.110],
    ["M7", 255.816, 0.540], ["M7", 255.816, 79.110], ["M7", 259.416, 0.540], ["M7", 259.416, 79.110],
    ["M7", 263.016, 0.540], ["M7", 263.016, 79.110], ["M7", 266.616, 0.540], ["M7", 266.616, 79.110],
    ["M7", 270.216, 0.540], ["M7", 270.216, 79.110], ["M7", 273.816, 0.540], ["M7", 273.816, 79.110],
    ["M7", 277.416, 0.540], ["M7", 277.416, 79.110], ["M7", 281.016, 0.540], ["M7", 281.016, 79.110],
    ["M7", 284.616, 0.540], ["M7", 284.616, 79.110], ["M7", 288.216, 0.540], ["M7", 288.216, 79.110],
    ["M7", 291.816, 0.540], ["M7", 291.816, 79.110], ["M7", 295.416, 0.540], ["M7", 295.416, 79.110],
    ["M7", 299.016, 0.540], ["M7", 299.016, 79.110], ["M7", 302.616, 0.540], ["M7", 302.616, 79.110],
    ["M7", 306.216, 0.540], ["M7", 306.216, 79.110], ["M7", 309.816, 0.540], ["M7", 309.816, 79.110],
    ["M7", 313.416, 0.540], ["M7", 313.416, 79.110], ["M7", 317.016, 0.540], ["M7", 317.016, 79.110],
]
sources.VSS = [
    ["M7", 3.080, 0.540], ["M7", 3.080, 79.110], ["M7", 6.680, 0.540], ["M7", 6.680, 79.110],
    ["M7", 10.280, 0.540], ["M7", 10.280, 79.110], ["M7", 13.880, 0.540], ["M7", 13.880, 79.110],
    ["M7", 17.480, 0.540], ["M7", 17.480, 79.110], ["M7", 21.080, 0.540], ["M7", 21.080, 79.110],
    ["M7", 24.680, 0.540], ["M7", 24.680, 79.110], ["M7", 28.280, 0.540], ["M7", 28.280, 79.110],
    ["M7", 31.880, 0.540], ["M7", 31.880, 79.110], ["M7", 35.480, 0.540], ["M7", 35.480, 79.110],
    ["M7", 39.080, 0.540], ["M7", 39.080, 79.110], ["M7", 42.680, 0.540], ["M7", 42.680, 79.110],
    ["M7", 46.280, 0.540], ["M7", 46.280, 79.110], ["M7", 49.880, 0.540], ["M7", 49.880, 79.110],
    ["M7", 53.480, 0.540], ["M7", 53.480, 79.110], ["M7", 57.080, 0.540], ["M7", 57.080, 79.110],
    ["M7", 60.680, 0.540], ["M7", 60.680, 79.110], ["M7", 64.280, 0.540], ["M7", 64.280, 79.110],
    ["M7", 67.880, 0.540], ["M7", 67.880, 79.110], ["M7", 71.480, 0.540], ["M7", 71.480, 79.110],
    ["M7", 75.080, 0.540], ["M7", 75.080, 79.110], ["M7", 78.680, 0.540], ["M7", 78.680, 79.110],
    ["M7", 82.280, 0.540], ["M7", 82.280, 79.110], ["M7", 85.880, 0.540], ["M7", 85.880, 79.110],
    ["M7", 89.480, 0.540], ["M7", 89.480, 79.110], ["M7", 93.080, 0.540], ["M7", 93.080, 79.110],
    ["M7", 96.680, 0.540], ["M7", 96.680, 79.110], ["M7", 100.280, 0.540], ["M7", 100.280, 79.110],
    ["M7", 103.880, 0.540], ["M7", 103.880, 79.110], ["M7", 107.480, 0.540], ["M7", 107.480, 79.110],
    ["M7", 111.080, 0.540], ["M7", 111.080, 79.110], ["M7", 114.680, 0.540], ["M7", 114.680, 79.110],
    ["M7", 118.280, 0.540], ["M7", 118.280, 79.110], ["M7", 121.880, 0.540], ["M7", 121.880, 79.110],
    ["M7", 125.480, 0.540], ["M7", 125.480, 79.110], ["M7", 129.080, 0.540], ["M7", 129.080, 79.110],
    ["M7", 132.680, 0.540], ["M7", 132.680, 79.110], ["M7", 136.280, 0.540], ["M7", 136.280, 79.110],
    ["M7", 139.880, 0.540], ["M7", 139.880, 79.110], ["M7", 143.480, 0.540], ["M7", 143.480, 79.110],
    ["M7", 147.080, 0.540], ["M7", 147.080, 79.110], ["M7", 150.680, 0.540], ["M7", 150.680, 79.110],
    ["M7", 154.280, 0.540], ["M7", 154.280, 79.110], ["M7", 157.880, 0.540], ["M7", 157.880, 79.110],
    ["M7", 161.480, 0.540], ["M7", 161.480, 79.110], ["M7", 165.080, 0.540], ["M7", 165.080, 79.110],
    ["M7", 168.680, 0.540], ["M7", 168.680, 79.110], ["M7", 172.280, 0.540], ["M7", 172.280, 79.110],
    ["M7", 175.880, 0.540], ["M7", 175.880, 79.110], ["M7", 179.480, 0.540], ["M7", 179.480, 79.110],
    ["M7", 183.080, 0.540], ["M7", 183.080, 79.110], ["M7", 186.680, 0.540], ["M7", 186.680, 79.110],
    ["M7", 190.280, 0.540], ["M7", 190.280, 79.110], ["M7", 193.880, 0.540], ["M7", 193.880, 79.110],
    ["M7", 197.480, 0.540], ["M7", 197.480, 79.110], ["M7", 201.080, 0.540], ["M7", 201.080, 79.110],
    ["M7", 204.680, 0.540], ["M7", 204.680, 79.110], ["M7", 208.280, 0.540], ["M7", 208.280, 79.110],
    ["M7", 211.880, 0.540], ["M7", 211.880, 79.110], ["M7", 215.480, 0.540], ["M7", 215.480, 79.110],
    ["M7", 219.080, 0.540], ["M7", 219.080, 79.110], ["M7", 222.680, 0.540], ["M7", 222.680, 79.110],
    ["M7", 226.280, 0.540], ["M7", 226.280, 79.110], ["M7", 229.880, 0.540], ["M7", 229.880, 79.110],
    ["M7", 233.480, 0.540], ["M7", 233.480, 79.110], ["M7", 237.080, 0.540], ["M7", 237.080, 79.110],
    ["M7", 240.680, 0.540], ["M7", 240.680, 79.110], ["M7", 244.280, 0.540], ["M7", 244.280, 79.110],
    ["M7", 247.880, 0.540], ["M7", 247.880, 79.110], ["M7", 251.480, 0.540], ["M7", 251.480, 79.110],
    ["M7", 255.080, 0.540], ["M7", 255.080, 79.110], ["M7", 258.680, 0.540], ["M7", 258.680, 79.110],
    ["M7", 262.280, 0.540], ["M7", 262.280, 79.110], ["M7", 265.880, 0.540], ["M7", 265.880, 79.110],
    ["M7", 269.480, 0.540], ["M7", 269.480, 79.110], ["M7", 273.080, 0.540], ["M7", 273.080, 79.110],
    ["M7", 276.680, 0.540], ["M7", 276.680, 79.110], ["M7", 280.280, 0.540], ["M7", 280.280, 79.110],
    ["M7", 283.880, 0.540], ["M7", 283.880, 79.110], ["M7", 287.480, 0.540], ["M7", 287.480, 79.110],
    ["M7", 291.080, 0.540], ["M7", 291.080, 79.110], ["M7", 294.680, 0.540], ["M7", 294.680, 79.110],
    ["M7", 298.280, 0.540], ["M7", 298.280, 79.110], ["M7", 301.880, 0.540], ["M7", 301.880, 79.110],
    ["M7", 305.480, 0.540], ["M7", 305.480, 79.110], ["M7", 309.080, 0.540], ["M7", 309.080, 79.110],
    ["M7", 312.680, 0.540], ["M7", 312.680, 79.110], ["M7", 316.280, 0.540], ["M7", 316.280, 79.110],
]
