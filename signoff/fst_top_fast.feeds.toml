# ----------------------------------------------------------------------------
# fst_top_fast.feeds.toml : 1.1 GHz top-level supply feed points
# ----------------------------------------------------------------------------
# Written by scripts/feed_points.py from the placed 1.1 GHz top (make fast-feeds); not edited by hand.
# 59 VDD and 58 VSS pad areas of 16 um at 45.44 um per rail, points on the M9 straps under each.
[power]
sources.VDD = [
    ["M9", 16.100, 7.180],
    ["M9", 16.100, 11.180],
    ["M9", 16.100, 15.180],
    ["M9", 16.100, 19.180],
    ["M9", 16.100, 52.620],
    ["M9", 16.100, 56.620],
    ["M9", 16.100, 60.620],
    ["M9", 16.100, 64.620],
    ["M9", 16.100, 98.060],
    ["M9", 16.100, 102.060],
    ["M9", 16.100, 106.060],
    ["M9", 16.100, 110.060],
    ["M9", 16.100, 143.500],
    ["M9", 16.100, 147.500],
    ["M9", 16.100, 151.500],
    ["M9", 16.100, 155.500],
    ["M9", 16.100, 188.940],
    ["M9", 16.100, 192.940],
    ["M9", 16.100, 196.940],
    ["M9", 16.100, 200.940],
    ["M9", 16.100, 234.380],
    ["M9", 16.100, 238.380],
    ["M9", 16.100, 242.380],
    ["M9", 16.100, 246.380],
    ["M9", 16.100, 279.820],
    ["M9", 16.100, 283.820],
    ["M9", 16.100, 287.820],
    ["M9", 16.100, 291.820],
    ["M9", 37.700, 29.900],
    ["M9", 37.700, 33.900],
    ["M9", 37.700, 37.900],
    ["M9", 37.700, 41.900],
    ["M9", 37.700, 75.340],
    ["M9", 37.700, 79.340],
    ["M9", 37.700, 83.340],
    ["M9", 37.700, 87.340],
    ["M9", 37.700, 120.780],
    ["M9", 37.700, 124.780],
    ["M9", 37.700, 128.780],
    ["M9", 37.700, 132.780],
    ["M9", 37.700, 166.220],
    ["M9", 37.700, 170.220],
    ["M9", 37.700, 174.220],
    ["M9", 37.700, 178.220],
    ["M9", 37.700, 211.660],
    ["M9", 37.700, 215.660],
    ["M9", 37.700, 219.660],
    ["M9", 37.700, 223.660],
    ["M9", 37.700, 257.100],
    ["M9", 37.700, 261.100],
    ["M9", 37.700, 265.100],
    ["M9", 37.700, 269.100],
    ["M9", 59.300, 7.180],
    ["M9", 59.300, 11.180],
    ["M9", 59.300, 15.180],
    ["M9", 59.300, 19.180],
    ["M9", 59.300, 52.620],
    ["M9", 59.300, 56.620],
    ["M9", 59.300, 60.620],
    ["M9", 59.300, 64.620],
    ["M9", 59.300, 98.060],
    ["M9", 59.300, 102.060],
    ["M9", 59.300, 106.060],
    ["M9", 59.300, 110.060],
    ["M9", 59.300, 143.500],
    ["M9", 59.300, 147.500],
    ["M9", 59.300, 151.500],
    ["M9", 59.300, 155.500],
    ["M9", 59.300, 188.940],
    ["M9", 59.300, 192.940],
    ["M9", 59.300, 196.940],
    ["M9", 59.300, 200.940],
    ["M9", 59.300, 234.380],
    ["M9", 59.300, 238.380],
    ["M9", 59.300, 242.380],
    ["M9", 59.300, 246.380],
    ["M9", 59.300, 279.820],
    ["M9", 59.300, 283.820],
    ["M9", 59.300, 287.820],
    ["M9", 59.300, 291.820],
    ["M9", 80.900, 29.900],
    ["M9", 80.900, 33.900],
    ["M9", 80.900, 37.900],
    ["M9", 80.900, 41.900],
    ["M9", 80.900, 75.340],
    ["M9", 80.900, 79.340],
    ["M9", 80.900, 83.340],
    ["M9", 80.900, 87.340],
    ["M9", 80.900, 120.780],
    ["M9", 80.900, 124.780],
    ["M9", 80.900, 128.780],
    ["M9", 80.900, 132.780],
    ["M9", 80.900, 166.220],
    ["M9", 80.900, 170.220],
    ["M9", 80.900, 174.220],
    ["M9", 80.900, 178.220],
    ["M9", 80.900, 211.660],
    ["M9", 80.900, 215.660],
    ["M9", 80.900, 219.660],
    ["M9", 80.900, 223.660],
    ["M9", 80.900, 257.100],
    ["M9", 80.900, 261.100],
    ["M9", 80.900, 265.100],
    ["M9", 80.900, 269.100],
    ["M9", 102.500, 7.180],
    ["M9", 102.500, 11.180],
    ["M9", 102.500, 15.180],
    ["M9", 102.500, 19.180],
    ["M9", 102.500, 52.620],
    ["M9", 102.500, 56.620],
    ["M9", 102.500, 60.620],
    ["M9", 102.500, 64.620],
    ["M9", 102.500, 98.060],
    ["M9", 102.500, 102.060],
    ["M9", 102.500, 106.060],
    ["M9", 102.500, 110.060],
    ["M9", 102.500, 143.500],
    ["M9", 102.500, 147.500],
    ["M9", 102.500, 151.500],
    ["M9", 102.500, 155.500],
    ["M9", 102.500, 188.940],
    ["M9", 102.500, 192.940],
    ["M9", 102.500, 196.940],
    ["M9", 102.500, 200.940],
    ["M9", 102.500, 234.380],
    ["M9", 102.500, 238.380],
    ["M9", 102.500, 242.380],
    ["M9", 102.500, 246.380],
    ["M9", 102.500, 279.820],
    ["M9", 102.500, 283.820],
    ["M9", 102.500, 287.820],
    ["M9", 102.500, 291.820],
    ["M9", 124.100, 29.900],
    ["M9", 124.100, 33.900],
    ["M9", 124.100, 37.900],
    ["M9", 124.100, 41.900],
    ["M9", 124.100, 75.340],
    ["M9", 124.100, 79.340],
    ["M9", 124.100, 83.340],
    ["M9", 124.100, 87.340],
    ["M9", 124.100, 120.780],
    ["M9", 124.100, 124.780],
    ["M9", 124.100, 128.780],
    ["M9", 124.100, 132.780],
    ["M9", 124.100, 166.220],
    ["M9", 124.100, 170.220],
    ["M9", 124.100, 174.220],
    ["M9", 124.100, 178.220],
    ["M9", 124.100, 211.660],
    ["M9", 124.100, 215.660],
    ["M9", 124.100, 219.660],
    ["M9", 124.100, 223.660],
    ["M9", 124.100, 257.100],
    ["M9", 124.100, 261.100],
    ["M9", 124.100, 265.100],
    ["M9", 124.100, 269.100],
    ["M9", 156.500, 7.180],
    ["M9", 156.500, 11.180],
    ["M9", 156.500, 15.180],
    ["M9", 156.500, 19.180],
    ["M9", 145.700, 7.180],
    ["M9", 145.700, 11.180],
    ["M9", 145.700, 15.180],
    ["M9", 145.700, 19.180],
    ["M9", 156.500, 52.620],
    ["M9", 156.500, 56.620],
    ["M9", 156.500, 60.620],
    ["M9", 156.500, 64.620],
    ["M9", 145.700, 52.620],
    ["M9", 145.700, 56.620],
    ["M9", 145.700, 60.620],
    ["M9", 145.700, 64.620],
    ["M9", 156.500, 98.060],
    ["M9", 156.500, 102.060],
    ["M9", 156.500, 106.060],
    ["M9", 156.500, 110.060],
    ["M9", 145.700, 98.060],
    ["M9", 145.700, 102.060],
    ["M9", 145.700, 106.060],
    ["M9", 145.700, 110.060],
    ["M9", 156.500, 143.500],
    ["M9", 156.500, 147.500],
    ["M9", 156.500, 151.500],
    ["M9", 156.500, 155.500],
    ["M9", 145.700, 143.500],
    ["M9", 145.700, 147.500],
    ["M9", 145.700, 151.500],
    ["M9", 145.700, 155.500],
    ["M9", 156.500, 188.940],
    ["M9", 156.500, 192.940],
    ["M9", 156.500, 196.940],
    ["M9", 156.500, 200.940],
    ["M9", 145.700, 188.940],
    ["M9", 145.700, 192.940],
    ["M9", 145.700, 196.940],
    ["M9", 145.700, 200.940],
    ["M9", 156.500, 234.380],
    ["M9", 156.500, 238.380],
    ["M9", 156.500, 242.380],
    ["M9", 156.500, 246.380],
    ["M9", 145.700, 234.380],
    ["M9", 145.700, 238.380],
    ["M9", 145.700, 242.380],
    ["M9", 145.700, 246.380],
    ["M9", 156.500, 279.820],
    ["M9", 156.500, 283.820],
    ["M9", 156.500, 287.820],
    ["M9", 156.500, 291.820],
    ["M9", 145.700, 279.820],
    ["M9", 145.700, 283.820],
    ["M9", 145.700, 287.820],
    ["M9", 145.700, 291.820],
    ["M9", 178.100, 29.900],
    ["M9", 178.100, 33.900],
    ["M9", 178.100, 37.900],
    ["M9", 178.100, 41.900],
    ["M9", 167.300, 29.900],
    ["M9", 167.300, 33.900],
    ["M9", 167.300, 37.900],
    ["M9", 167.300, 41.900],
    ["M9", 178.100, 75.340],
    ["M9", 178.100, 79.340],
    ["M9", 178.100, 83.340],
    ["M9", 178.100, 87.340],
    ["M9", 167.300, 75.340],
    ["M9", 167.300, 79.340],
    ["M9", 167.300, 83.340],
    ["M9", 167.300, 87.340],
    ["M9", 178.100, 120.780],
    ["M9", 178.100, 124.780],
    ["M9", 178.100, 128.780],
    ["M9", 178.100, 132.780],
    ["M9", 167.300, 120.780],
    ["M9", 167.300, 124.780],
    ["M9", 167.300, 128.780],
    ["M9", 167.300, 132.780],
    ["M9", 178.100, 166.220],
    ["M9", 178.100, 170.220],
    ["M9", 178.100, 174.220],
    ["M9", 178.100, 178.220],
    ["M9", 167.300, 166.220],
    ["M9", 167.300, 170.220],
    ["M9", 167.300, 174.220],
    ["M9", 167.300, 178.220],
    ["M9", 178.100, 211.660],
    ["M9", 178.100, 215.660],
    ["M9", 178.100, 219.660],
    ["M9", 178.100, 223.660],
    ["M9", 167.300, 211.660],
    ["M9", 167.300, 215.660],
    ["M9", 167.300, 219.660],
    ["M9", 167.300, 223.660],
    ["M9", 178.100, 257.100],
    ["M9", 178.100, 261.100],
    ["M9", 178.100, 265.100],
    ["M9", 178.100, 269.100],
    ["M9", 167.300, 257.100],
    ["M9", 167.300, 261.100],
    ["M9", 167.300, 265.100],
    ["M9", 167.300, 269.100],
    ["M9", 199.700, 7.180],
    ["M9", 199.700, 11.180],
    ["M9", 199.700, 15.180],
    ["M9", 199.700, 19.180],
    ["M9", 188.900, 7.180],
    ["M9", 188.900, 11.180],
    ["M9", 188.900, 15.180],
    ["M9", 188.900, 19.180],
    ["M9", 199.700, 52.620],
    ["M9", 199.700, 56.620],
    ["M9", 199.700, 60.620],
    ["M9", 199.700, 64.620],
    ["M9", 188.900, 52.620],
    ["M9", 188.900, 56.620],
    ["M9", 188.900, 60.620],
    ["M9", 188.900, 64.620],
    ["M9", 199.700, 98.060],
    ["M9", 199.700, 102.060],
    ["M9", 199.700, 106.060],
    ["M9", 199.700, 110.060],
    ["M9", 188.900, 98.060],
    ["M9", 188.900, 102.060],
    ["M9", 188.900, 106.060],
    ["M9", 188.900, 110.060],
    ["M9", 199.700, 143.500],
    ["M9", 199.700, 147.500],
    ["M9", 199.700, 151.500],
    ["M9", 199.700, 155.500],
    ["M9", 188.900, 143.500],
    ["M9", 188.900, 147.500],
    ["M9", 188.900, 151.500],
    ["M9", 188.900, 155.500],
    ["M9", 199.700, 188.940],
    ["M9", 199.700, 192.940],
    ["M9", 199.700, 196.940],
    ["M9", 199.700, 200.940],
    ["M9", 188.900, 188.940],
    ["M9", 188.900, 192.940],
    ["M9", 188.900, 196.940],
    ["M9", 188.900, 200.940],
    ["M9", 199.700, 234.380],
    ["M9", 199.700, 238.380],
    ["M9", 199.700, 242.380],
    ["M9", 199.700, 246.380],
    ["M9", 188.900, 234.380],
    ["M9", 188.900, 238.380],
    ["M9", 188.900, 242.380],
    ["M9", 188.900, 246.380],
    ["M9", 199.700, 279.820],
    ["M9", 199.700, 283.820],
    ["M9", 199.700, 287.820],
    ["M9", 199.700, 291.820],
    ["M9", 188.900, 279.820],
    ["M9", 188.900, 283.820],
    ["M9", 188.900, 287.820],
    ["M9", 188.900, 291.820],
]
sources.VSS = [
    ["M9", 13.500, 29.900],
    ["M9", 13.500, 33.900],
    ["M9", 13.500, 37.900],
    ["M9", 13.500, 41.900],
    ["M9", 13.500, 75.340],
    ["M9", 13.500, 79.340],
    ["M9", 13.500, 83.340],
    ["M9", 13.500, 87.340],
    ["M9", 13.500, 120.780],
    ["M9", 13.500, 124.780],
    ["M9", 13.500, 128.780],
    ["M9", 13.500, 132.780],
    ["M9", 13.500, 166.220],
    ["M9", 13.500, 170.220],
    ["M9", 13.500, 174.220],
    ["M9", 13.500, 178.220],
    ["M9", 13.500, 211.660],
    ["M9", 13.500, 215.660],
    ["M9", 13.500, 219.660],
    ["M9", 13.500, 223.660],
    ["M9", 13.500, 257.100],
    ["M9", 13.500, 261.100],
    ["M9", 13.500, 265.100],
    ["M9", 13.500, 269.100],
    ["M9", 35.100, 7.180],
    ["M9", 35.100, 11.180],
    ["M9", 35.100, 15.180],
    ["M9", 35.100, 19.180],
    ["M9", 35.100, 52.620],
    ["M9", 35.100, 56.620],
    ["M9", 35.100, 60.620],
    ["M9", 35.100, 64.620],
    ["M9", 35.100, 98.060],
    ["M9", 35.100, 102.060],
    ["M9", 35.100, 106.060],
    ["M9", 35.100, 110.060],
    ["M9", 35.100, 143.500],
    ["M9", 35.100, 147.500],
    ["M9", 35.100, 151.500],
    ["M9", 35.100, 155.500],
    ["M9", 35.100, 188.940],
    ["M9", 35.100, 192.940],
    ["M9", 35.100, 196.940],
    ["M9", 35.100, 200.940],
    ["M9", 35.100, 234.380],
    ["M9", 35.100, 238.380],
    ["M9", 35.100, 242.380],
    ["M9", 35.100, 246.380],
    ["M9", 35.100, 279.820],
    ["M9", 35.100, 283.820],
    ["M9", 35.100, 287.820],
    ["M9", 35.100, 291.820],
    ["M9", 56.700, 29.900],
    ["M9", 56.700, 33.900],
    ["M9", 56.700, 37.900],
    ["M9", 56.700, 41.900],
    ["M9", 56.700, 75.340],
    ["M9", 56.700, 79.340],
    ["M9", 56.700, 83.340],
    ["M9", 56.700, 87.340],
    ["M9", 56.700, 120.780],
    ["M9", 56.700, 124.780],
    ["M9", 56.700, 128.780],
    ["M9", 56.700, 132.780],
    ["M9", 56.700, 166.220],
    ["M9", 56.700, 170.220],
    ["M9", 56.700, 174.220],
    ["M9", 56.700, 178.220],
    ["M9", 56.700, 211.660],
    ["M9", 56.700, 215.660],
    ["M9", 56.700, 219.660],
    ["M9", 56.700, 223.660],
    ["M9", 56.700, 257.100],
    ["M9", 56.700, 261.100],
    ["M9", 56.700, 265.100],
    ["M9", 56.700, 269.100],
    ["M9", 89.100, 7.180],
    ["M9", 89.100, 11.180],
    ["M9", 89.100, 15.180],
    ["M9", 89.100, 19.180],
    ["M9", 78.300, 7.180],
    ["M9", 78.300, 11.180],
    ["M9", 78.300, 15.180],
    ["M9", 78.300, 19.180],
    ["M9", 89.100, 52.620],
    ["M9", 89.100, 56.620],
    ["M9", 89.100, 60.620],
    ["M9", 89.100, 64.620],
    ["M9", 78.300, 52.620],
    ["M9", 78.300, 56.620],
    ["M9", 78.300, 60.620],
    ["M9", 78.300, 64.620],
    ["M9", 89.100, 98.060],
    ["M9", 89.100, 102.060],
    ["M9", 89.100, 106.060],
    ["M9", 89.100, 110.060],
    ["M9", 78.300, 98.060],
    ["M9", 78.300, 102.060],
    ["M9", 78.300, 106.060],
    ["M9", 78.300, 110.060],
    ["M9", 89.100, 143.500],
    ["M9", 89.100, 147.500],
    ["M9", 89.100, 151.500],
    ["M9", 89.100, 155.500],
    ["M9", 78.300, 143.500],
    ["M9", 78.300, 147.500],
    ["M9", 78.300, 151.500],
    ["M9", 78.300, 155.500],
    ["M9", 89.100, 188.940],
    ["M9", 89.100, 192.940],
    ["M9", 89.100, 196.940],
    ["M9", 89.100, 200.940],
    ["M9", 78.300, 188.940],
    ["M9", 78.300, 192.940],
    ["M9", 78.300, 196.940],
    ["M9", 78.300, 200.940],
    ["M9", 89.100, 234.380],
    ["M9", 89.100, 238.380],
    ["M9", 89.100, 242.380],
    ["M9", 89.100, 246.380],
    ["M9", 78.300, 234.380],
    ["M9", 78.300, 238.380],
    ["M9", 78.300, 242.380],
    ["M9", 78.300, 246.380],
    ["M9", 89.100, 279.820],
    ["M9", 89.100, 283.820],
    ["M9", 89.100, 287.820],
    ["M9", 89.100, 291.820],
    ["M9", 78.300, 279.820],
    ["M9", 78.300, 283.820],
    ["M9", 78.300, 287.820],
    ["M9", 78.300, 291.820],
    ["M9", 110.700, 29.900],
    ["M9", 110.700, 33.900],
    ["M9", 110.700, 37.900],
    ["M9", 110.700, 41.900],
    ["M9", 99.900, 29.900],
    ["M9", 99.900, 33.900],
    ["M9", 99.900, 37.900],
    ["M9", 99.900, 41.900],
    ["M9", 110.700, 75.340],
    ["M9", 110.700, 79.340],
    ["M9", 110.700, 83.340],
    ["M9", 110.700, 87.340],
    ["M9", 99.900, 75.340],
    ["M9", 99.900, 79.340],
    ["M9", 99.900, 83.340],
    ["M9", 99.900, 87.340],
    ["M9", 110.700, 120.780],
    ["M9", 110.700, 124.780],
    ["M9", 110.700, 128.780],
    ["M9", 110.700, 132.780],
    ["M9", 99.900, 120.780],
    ["M9", 99.900, 124.780],
    ["M9", 99.900, 128.780],
    ["M9", 99.900, 132.780],
    ["M9", 110.700, 166.220],
    ["M9", 110.700, 170.220],
    ["M9", 110.700, 174.220],
    ["M9", 110.700, 178.220],
    ["M9", 99.900, 166.220],
    ["M9", 99.900, 170.220],
    ["M9", 99.900, 174.220],
    ["M9", 99.900, 178.220],
    ["M9", 110.700, 211.660],
    ["M9", 110.700, 215.660],
    ["M9", 110.700, 219.660],
    ["M9", 110.700, 223.660],
    ["M9", 99.900, 211.660],
    ["M9", 99.900, 215.660],
    ["M9", 99.900, 219.660],
    ["M9", 99.900, 223.660],
    ["M9", 110.700, 257.100],
    ["M9", 110.700, 261.100],
    ["M9", 110.700, 265.100],
    ["M9", 110.700, 269.100],
    ["M9", 99.900, 257.100],
    ["M9", 99.900, 261.100],
    ["M9", 99.900, 265.100],
    ["M9", 99.900, 269.100],
    ["M9", 132.300, 7.180],
    ["M9", 132.300, 11.180],
    ["M9", 132.300, 15.180],
    ["M9", 132.300, 19.180],
    ["M9", 121.500, 7.180],
    ["M9", 121.500, 11.180],
    ["M9", 121.500, 15.180],
    ["M9", 121.500, 19.180],
    ["M9", 132.300, 52.620],
    ["M9", 132.300, 56.620],
    ["M9", 132.300, 60.620],
    ["M9", 132.300, 64.620],
    ["M9", 121.500, 52.620],
    ["M9", 121.500, 56.620],
    ["M9", 121.500, 60.620],
    ["M9", 121.500, 64.620],
    ["M9", 132.300, 98.060],
    ["M9", 132.300, 102.060],
    ["M9", 132.300, 106.060],
    ["M9", 132.300, 110.060],
    ["M9", 121.500, 98.060],
    ["M9", 121.500, 102.060],
    ["M9", 121.500, 106.060],
    ["M9", 121.500, 110.060],
    ["M9", 132.300, 143.500],
    ["M9", 132.300, 147.500],
    ["M9", 132.300, 151.500],
    ["M9", 132.300, 155.500],
    ["M9", 121.500, 143.500],
    ["M9", 121.500, 147.500],
    ["M9", 121.500, 151.500],
    ["M9", 121.500, 155.500],
    ["M9", 132.300, 188.940],
    ["M9", 132.300, 192.940],
    ["M9", 132.300, 196.940],
    ["M9", 132.300, 200.940],
    ["M9", 121.500, 188.940],
    ["M9", 121.500, 192.940],
    ["M9", 121.500, 196.940],
    ["M9", 121.500, 200.940],
    ["M9", 132.300, 234.380],
    ["M9", 132.300, 238.380],
    ["M9", 132.300, 242.380],
    ["M9", 132.300, 246.380],
    ["M9", 121.500, 234.380],
    ["M9", 121.500, 238.380],
    ["M9", 121.500, 242.380],
    ["M9", 121.500, 246.380],
    ["M9", 132.300, 279.820],
    ["M9", 132.300, 283.820],
    ["M9", 132.300, 287.820],
    ["M9", 132.300, 291.820],
    ["M9", 121.500, 279.820],
    ["M9", 121.500, 283.820],
    ["M9", 121.500, 287.820],
    ["M9", 121.500, 291.820],
    ["M9", 153.900, 29.900],
    ["M9", 153.900, 33.900],
    ["M9", 153.900, 37.900],
    ["M9", 153.900, 41.900],
    ["M9", 153.900, 75.340],
    ["M9", 153.900, 79.340],
    ["M9", 153.900, 83.340],
    ["M9", 153.900, 87.340],
    ["M9", 153.900, 120.780],
    ["M9", 153.900, 124.780],
    ["M9", 153.900, 128.780],
    ["M9", 153.900, 132.780],
    ["M9", 153.900, 166.220],
    ["M9", 153.900, 170.220],
    ["M9", 153.900, 174.220],
    ["M9", 153.900, 178.220],
    ["M9", 153.900, 211.660],
    ["M9", 153.900, 215.660],
    ["M9", 153.900, 219.660],
    ["M9", 153.900, 223.660],
    ["M9", 153.900, 257.100],
    ["M9", 153.900, 261.100],
    ["M9", 153.900, 265.100],
    ["M9", 153.900, 269.100],
    ["M9", 175.500, 7.180],
    ["M9", 175.500, 11.180],
    ["M9", 175.500, 15.180],
    ["M9", 175.500, 19.180],
    ["M9", 175.500, 52.620],
    ["M9", 175.500, 56.620],
    ["M9", 175.500, 60.620],
    ["M9", 175.500, 64.620],
    ["M9", 175.500, 98.060],
    ["M9", 175.500, 102.060],
    ["M9", 175.500, 106.060],
    ["M9", 175.500, 110.060],
    ["M9", 175.500, 143.500],
    ["M9", 175.500, 147.500],
    ["M9", 175.500, 151.500],
    ["M9", 175.500, 155.500],
    ["M9", 175.500, 188.940],
    ["M9", 175.500, 192.940],
    ["M9", 175.500, 196.940],
    ["M9", 175.500, 200.940],
    ["M9", 175.500, 234.380],
    ["M9", 175.500, 238.380],
    ["M9", 175.500, 242.380],
    ["M9", 175.500, 246.380],
    ["M9", 175.500, 279.820],
    ["M9", 175.500, 283.820],
    ["M9", 175.500, 287.820],
    ["M9", 175.500, 291.820],
    ["M9", 197.100, 29.900],
    ["M9", 197.100, 33.900],
    ["M9", 197.100, 37.900],
    ["M9", 197.100, 41.900],
    ["M9", 197.100, 75.340],
    ["M9", 197.100, 79.340],
    ["M9", 197.100, 83.340],
    ["M9", 197.100, 87.340],
    ["M9", 197.100, 120.780],
    ["M9", 197.100, 124.780],
    ["M9", 197.100, 128.780],
    ["M9", 197.100, 132.780],
    ["M9", 197.100, 166.220],
    ["M9", 197.100, 170.220],
    ["M9", 197.100, 174.220],
    ["M9", 197.100, 178.220],
    ["M9", 197.100, 211.660],
    ["M9", 197.100, 215.660],
    ["M9", 197.100, 219.660],
    ["M9", 197.100, 223.660],
    ["M9", 197.100, 257.100],
    ["M9", 197.100, 261.100],
    ["M9", 197.100, 265.100],
    ["M9", 197.100, 269.100],
]
