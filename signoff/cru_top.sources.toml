# Written by the top's floorplan (flow/top/bumps.tcl): source points under the supply bumps.
[power]
sources.VDD = [
  ["M9", 58.540, 169.000],
  ["M9", 58.540, 171.000],
  ["M9", 58.540, 173.000],
  ["M9", 58.540, 175.000],
  ["M9", 58.540, 177.000],
  ["M9", 58.540, 179.000],
  ["M9", 58.540, 181.000],
  ["M9", 58.540, 183.000],
  ["M9", 48.540, 169.000],
  ["M9", 48.540, 171.000],
  ["M9", 48.540, 173.000],
  ["M9", 48.540, 175.000],
  ["M9", 48.540, 177.000],
  ["M9", 48.540, 179.000],
  ["M9", 48.540, 181.000],
  ["M9", 48.540, 183.000],
  ["M9", 58.540, 267.000],
  ["M9", 58.540, 269.000],
  ["M9", 58.540, 271.000],
  ["M9", 58.540, 273.000],
  ["M9", 58.540, 275.000],
  ["M9", 58.540, 277.000],
  ["M9", 58.540, 279.000],
  ["M9", 58.540, 281.000],
  ["M9", 58.540, 283.000],
  ["M9", 48.540, 267.000],
  ["M9", 48.540, 269.000],
  ["M9", 48.540, 271.000],
  ["M9", 48.540, 273.000],
  ["M9", 48.540, 275.000],
  ["M9", 48.540, 277.000],
  ["M9", 48.540, 279.000],
  ["M9", 48.540, 281.000],
  ["M9", 48.540, 283.000],
  ["M9", 58.540, 367.000],
  ["M9", 58.540, 369.000],
  ["M9", 58.540, 371.000],
  ["M9", 58.540, 373.000],
  ["M9", 58.540, 375.000],
  ["M9", 58.540, 377.000],
  ["M9", 58.540, 379.000],
  ["M9", 58.540, 381.000],
  ["M9", 58.540, 383.000],
  ["M9", 48.540, 367.000],
  ["M9", 48.540, 369.000],
  ["M9", 48.540, 371.000],
  ["M9", 48.540, 373.000],
  ["M9", 48.540, 375.000],
  ["M9", 48.540, 377.000],
  ["M9", 48.540, 379.000],
  ["M9", 48.540, 381.000],
  ["M9", 48.540, 383.000],
  ["M9", 58.540, 467.000],
  ["M9", 58.540, 469.000],
  ["M9", 58.540, 471.000],
  ["M9", 58.540, 473.000],
  ["M9", 58.540, 475.000],
  ["M9", 58.540, 477.000],
  ["M9", 58.540, 479.000],
  ["M9", 58.540, 481.000],
  ["M9", 58.540, 483.000],
  ["M9", 48.540, 467.000],
  ["M9", 48.540, 469.000],
  ["M9", 48.540, 471.000],
  ["M9", 48.540, 473.000],
  ["M9", 48.540, 475.000],
  ["M9", 48.540, 477.000],
  ["M9", 48.540, 479.000],
  ["M9", 48.540, 481.000],
  ["M9", 48.540, 483.000],
  ["M9", 108.540, 217.000],
  ["M9", 108.540, 219.000],
  ["M9", 108.540, 221.000],
  ["M9", 108.540, 223.000],
  ["M9", 108.540, 225.000],
  ["M9", 108.540, 227.000],
  ["M9", 108.540, 229.000],
  ["M9", 108.540, 231.000],
  ["M9", 108.540, 233.000],
  ["M9", 98.540, 217.000],
  ["M9", 98.540, 219.000],
  ["M9", 98.540, 221.000],
  ["M9", 98.540, 223.000],
  ["M9", 98.540, 225.000],
  ["M9", 98.540, 227.000],
  ["M9", 98.540, 229.000],
  ["M9", 98.540, 231.000],
  ["M9", 98.540, 233.000],
  ["M9", 108.540, 317.000],
  ["M9", 108.540, 319.000],
  ["M9", 108.540, 321.000],
  ["M9", 108.540, 323.000],
  ["M9", 108.540, 325.000],
  ["M9", 108.540, 327.000],
  ["M9", 108.540, 329.000],
  ["M9", 108.540, 331.000],
  ["M9", 108.540, 333.000],
  ["M9", 98.540, 317.000],
  ["M9", 98.540, 319.000],
  ["M9", 98.540, 321.000],
  ["M9", 98.540, 323.000],
  ["M9", 98.540, 325.000],
  ["M9", 98.540, 327.000],
  ["M9", 98.540, 329.000],
  ["M9", 98.540, 331.000],
  ["M9", 98.540, 333.000],
  ["M9", 108.540, 417.000],
  ["M9", 108.540, 419.000],
  ["M9", 108.540, 421.000],
  ["M9", 108.540, 423.000],
  ["M9", 108.540, 425.000],
  ["M9", 108.540, 427.000],
  ["M9", 108.540, 429.000],
  ["M9", 108.540, 431.000],
  ["M9", 108.540, 433.000],
  ["M9", 98.540, 417.000],
  ["M9", 98.540, 419.000],
  ["M9", 98.540, 421.000],
  ["M9", 98.540, 423.000],
  ["M9", 98.540, 425.000],
  ["M9", 98.540, 427.000],
  ["M9", 98.540, 429.000],
  ["M9", 98.540, 431.000],
  ["M9", 98.540, 433.000],
  ["M9", 158.540, 169.000],
  ["M9", 158.540, 171.000],
  ["M9", 158.540, 173.000],
  ["M9", 158.540, 175.000],
  ["M9", 158.540, 177.000],
  ["M9", 158.540, 179.000],
  ["M9", 158.540, 181.000],
  ["M9", 158.540, 183.000],
  ["M9", 148.540, 169.000],
  ["M9", 148.540, 171.000],
  ["M9", 148.540, 173.000],
  ["M9", 148.540, 175.000],
  ["M9", 148.540, 177.000],
  ["M9", 148.540, 179.000],
  ["M9", 148.540, 181.000],
  ["M9", 148.540, 183.000],
  ["M9", 208.540, 217.000],
  ["M9", 208.540, 219.000],
  ["M9", 208.540, 221.000],
  ["M9", 208.540, 223.000],
  ["M9", 208.540, 225.000],
  ["M9", 208.540, 227.000],
  ["M9", 208.540, 229.000],
  ["M9", 208.540, 231.000],
  ["M9", 208.540, 233.000],
  ["M9", 198.540, 217.000],
  ["M9", 198.540, 219.000],
  ["M9", 198.540, 221.000],
  ["M9", 198.540, 223.000],
  ["M9", 198.540, 225.000],
  ["M9", 198.540, 227.000],
  ["M9", 198.540, 229.000],
  ["M9", 198.540, 231.000],
  ["M9", 198.540, 233.000],
  ["M9", 258.540, 67.000],
  ["M9", 258.540, 69.000],
  ["M9", 258.540, 71.000],
  ["M9", 258.540, 73.000],
  ["M9", 258.540, 75.000],
  ["M9", 258.540, 77.000],
  ["M9", 258.540, 79.000],
  ["M9", 258.540, 81.000],
  ["M9", 258.540, 83.000],
  ["M9", 248.540, 67.000],
  ["M9", 248.540, 69.000],
  ["M9", 248.540, 71.000],
  ["M9", 248.540, 73.000],
  ["M9", 248.540, 75.000],
  ["M9", 248.540, 77.000],
  ["M9", 248.540, 79.000],
  ["M9", 248.540, 81.000],
  ["M9", 248.540, 83.000],
  ["M9", 258.540, 167.000],
  ["M9", 258.540, 169.000],
  ["M9", 258.540, 171.000],
  ["M9", 258.540, 173.000],
  ["M9", 258.540, 175.000],
  ["M9", 258.540, 177.000],
  ["M9", 258.540, 179.000],
  ["M9", 258.540, 181.000],
  ["M9", 258.540, 183.000],
  ["M9", 248.540, 167.000],
  ["M9", 248.540, 169.000],
  ["M9", 248.540, 171.000],
  ["M9", 248.540, 173.000],
  ["M9", 248.540, 175.000],
  ["M9", 248.540, 177.000],
  ["M9", 248.540, 179.000],
  ["M9", 248.540, 181.000],
  ["M9", 248.540, 183.000]
]
sources.VDD_SW = [
  ["M9", 58.540, 67.000],
  ["M9", 58.540, 69.000],
  ["M9", 58.540, 71.000],
  ["M9", 58.540, 73.000],
  ["M9", 58.540, 75.000],
  ["M9", 58.540, 77.000],
  ["M9", 58.540, 79.000],
  ["M9", 58.540, 81.000],
  ["M9", 58.540, 83.000],
  ["M9", 48.540, 67.000],
  ["M9", 48.540, 69.000],
  ["M9", 48.540, 71.000],
  ["M9", 48.540, 73.000],
  ["M9", 48.540, 75.000],
  ["M9", 48.540, 77.000],
  ["M9", 48.540, 79.000],
  ["M9", 48.540, 81.000],
  ["M9", 48.540, 83.000],
  ["M9", 108.540, 17.000],
  ["M9", 108.540, 19.000],
  ["M9", 108.540, 21.000],
  ["M9", 108.540, 23.000],
  ["M9", 108.540, 25.000],
  ["M9", 108.540, 27.000],
  ["M9", 108.540, 29.000],
  ["M9", 108.540, 31.000],
  ["M9", 108.540, 33.000],
  ["M9", 98.540, 17.000],
  ["M9", 98.540, 19.000],
  ["M9", 98.540, 21.000],
  ["M9", 98.540, 23.000],
  ["M9", 98.540, 25.000],
  ["M9", 98.540, 27.000],
  ["M9", 98.540, 29.000],
  ["M9", 98.540, 31.000],
  ["M9", 98.540, 33.000],
  ["M9", 108.540, 117.000],
  ["M9", 108.540, 119.000],
  ["M9", 108.540, 121.000],
  ["M9", 108.540, 123.000],
  ["M9", 108.540, 125.000],
  ["M9", 108.540, 127.000],
  ["M9", 108.540, 129.000],
  ["M9", 108.540, 131.000],
  ["M9", 108.540, 133.000],
  ["M9", 98.540, 117.000],
  ["M9", 98.540, 119.000],
  ["M9", 98.540, 121.000],
  ["M9", 98.540, 123.000],
  ["M9", 98.540, 125.000],
  ["M9", 98.540, 127.000],
  ["M9", 98.540, 129.000],
  ["M9", 98.540, 131.000],
  ["M9", 98.540, 133.000],
  ["M9", 158.540, 67.000],
  ["M9", 158.540, 69.000],
  ["M9", 158.540, 71.000],
  ["M9", 158.540, 73.000],
  ["M9", 158.540, 75.000],
  ["M9", 158.540, 77.000],
  ["M9", 158.540, 79.000],
  ["M9", 158.540, 81.000],
  ["M9", 158.540, 83.000],
  ["M9", 148.540, 67.000],
  ["M9", 148.540, 69.000],
  ["M9", 148.540, 71.000],
  ["M9", 148.540, 73.000],
  ["M9", 148.540, 75.000],
  ["M9", 148.540, 77.000],
  ["M9", 148.540, 79.000],
  ["M9", 148.540, 81.000],
  ["M9", 148.540, 83.000],
  ["M9", 208.540, 17.000],
  ["M9", 208.540, 19.000],
  ["M9", 208.540, 21.000],
  ["M9", 208.540, 23.000],
  ["M9", 208.540, 25.000],
  ["M9", 208.540, 27.000],
  ["M9", 208.540, 29.000],
  ["M9", 208.540, 31.000],
  ["M9", 208.540, 33.000],
  ["M9", 198.540, 17.000],
  ["M9", 198.540, 19.000],
  ["M9", 198.540, 21.000],
  ["M9", 198.540, 23.000],
  ["M9", 198.540, 25.000],
  ["M9", 198.540, 27.000],
  ["M9", 198.540, 29.000],
  ["M9", 198.540, 31.000],
  ["M9", 198.540, 33.000],
  ["M9", 208.540, 117.000],
  ["M9", 208.540, 119.000],
  ["M9", 208.540, 121.000],
  ["M9", 208.540, 123.000],
  ["M9", 208.540, 125.000],
  ["M9", 208.540, 127.000],
  ["M9", 208.540, 129.000],
  ["M9", 208.540, 131.000],
  ["M9", 208.540, 133.000],
  ["M9", 198.540, 117.000],
  ["M9", 198.540, 119.000],
  ["M9", 198.540, 121.000],
  ["M9", 198.540, 123.000],
  ["M9", 198.540, 125.000],
  ["M9", 198.540, 127.000],
  ["M9", 198.540, 129.000],
  ["M9", 198.540, 131.000],
  ["M9", 198.540, 133.000]
]
sources.VSS = [
  ["M9", 65.540, 17.000],
  ["M9", 65.540, 19.000],
  ["M9", 65.540, 21.000],
  ["M9", 65.540, 23.000],
  ["M9", 65.540, 25.000],
  ["M9", 65.540, 27.000],
  ["M9", 65.540, 29.000],
  ["M9", 65.540, 31.000],
  ["M9", 65.540, 33.000],
  ["M9", 55.540, 17.000],
  ["M9", 55.540, 19.000],
  ["M9", 55.540, 21.000],
  ["M9", 55.540, 23.000],
  ["M9", 55.540, 25.000],
  ["M9", 55.540, 27.000],
  ["M9", 55.540, 29.000],
  ["M9", 55.540, 31.000],
  ["M9", 55.540, 33.000],
  ["M9", 65.540, 117.000],
  ["M9", 65.540, 119.000],
  ["M9", 65.540, 121.000],
  ["M9", 65.540, 123.000],
  ["M9", 65.540, 125.000],
  ["M9", 65.540, 127.000],
  ["M9", 65.540, 129.000],
  ["M9", 65.540, 131.000],
  ["M9", 65.540, 133.000],
  ["M9", 55.540, 117.000],
  ["M9", 55.540, 119.000],
  ["M9", 55.540, 121.000],
  ["M9", 55.540, 123.000],
  ["M9", 55.540, 125.000],
  ["M9", 55.540, 127.000],
  ["M9", 55.540, 129.000],
  ["M9", 55.540, 131.000],
  ["M9", 55.540, 133.000],
  ["M9", 65.540, 217.000],
  ["M9", 65.540, 219.000],
  ["M9", 65.540, 221.000],
  ["M9", 65.540, 223.000],
  ["M9", 65.540, 225.000],
  ["M9", 65.540, 227.000],
  ["M9", 65.540, 229.000],
  ["M9", 65.540, 231.000],
  ["M9", 65.540, 233.000],
  ["M9", 55.540, 217.000],
  ["M9", 55.540, 219.000],
  ["M9", 55.540, 221.000],
  ["M9", 55.540, 223.000],
  ["M9", 55.540, 225.000],
  ["M9", 55.540, 227.000],
  ["M9", 55.540, 229.000],
  ["M9", 55.540, 231.000],
  ["M9", 55.540, 233.000],
  ["M9", 65.540, 317.000],
  ["M9", 65.540, 319.000],
  ["M9", 65.540, 321.000],
  ["M9", 65.540, 323.000],
  ["M9", 65.540, 325.000],
  ["M9", 65.540, 327.000],
  ["M9", 65.540, 329.000],
  ["M9", 65.540, 331.000],
  ["M9", 65.540, 333.000],
  ["M9", 55.540, 317.000],
  ["M9", 55.540, 319.000],
  ["M9", 55.540, 321.000],
  ["M9", 55.540, 323.000],
  ["M9", 55.540, 325.000],
  ["M9", 55.540, 327.000],
  ["M9", 55.540, 329.000],
  ["M9", 55.540, 331.000],
  ["M9", 55.540, 333.000],
  ["M9", 65.540, 417.000],
  ["M9", 65.540, 419.000],
  ["M9", 65.540, 421.000],
  ["M9", 65.540, 423.000],
  ["M9", 65.540, 425.000],
  ["M9", 65.540, 427.000],
  ["M9", 65.540, 429.000],
  ["M9", 65.540, 431.000],
  ["M9", 65.540, 433.000],
  ["M9", 55.540, 417.000],
  ["M9", 55.540, 419.000],
  ["M9", 55.540, 421.000],
  ["M9", 55.540, 423.000],
  ["M9", 55.540, 425.000],
  ["M9", 55.540, 427.000],
  ["M9", 55.540, 429.000],
  ["M9", 55.540, 431.000],
  ["M9", 55.540, 433.000],
  ["M9", 115.540, 67.000],
  ["M9", 115.540, 69.000],
  ["M9", 115.540, 71.000],
  ["M9", 115.540, 73.000],
  ["M9", 115.540, 75.000],
  ["M9", 115.540, 77.000],
  ["M9", 115.540, 79.000],
  ["M9", 115.540, 81.000],
  ["M9", 115.540, 83.000],
  ["M9", 105.540, 67.000],
  ["M9", 105.540, 69.000],
  ["M9", 105.540, 71.000],
  ["M9", 105.540, 73.000],
  ["M9", 105.540, 75.000],
  ["M9", 105.540, 77.000],
  ["M9", 105.540, 79.000],
  ["M9", 105.540, 81.000],
  ["M9", 105.540, 83.000],
  ["M9", 115.540, 167.000],
  ["M9", 115.540, 169.000],
  ["M9", 115.540, 171.000],
  ["M9", 115.540, 173.000],
  ["M9", 115.540, 175.000],
  ["M9", 115.540, 177.000],
  ["M9", 115.540, 179.000],
  ["M9", 115.540, 181.000],
  ["M9", 115.540, 183.000],
  ["M9", 105.540, 167.000],
  ["M9", 105.540, 169.000],
  ["M9", 105.540, 171.000],
  ["M9", 105.540, 173.000],
  ["M9", 105.540, 175.000],
  ["M9", 105.540, 177.000],
  ["M9", 105.540, 179.000],
  ["M9", 105.540, 181.000],
  ["M9", 105.540, 183.000],
  ["M9", 115.540, 267.000],
  ["M9", 115.540, 269.000],
  ["M9", 115.540, 271.000],
  ["M9", 115.540, 273.000],
  ["M9", 115.540, 275.000],
  ["M9", 115.540, 277.000],
  ["M9", 115.540, 279.000],
  ["M9", 115.540, 281.000],
  ["M9", 115.540, 283.000],
  ["M9", 105.540, 267.000],
  ["M9", 105.540, 269.000],
  ["M9", 105.540, 271.000],
  ["M9", 105.540, 273.000],
  ["M9", 105.540, 275.000],
  ["M9", 105.540, 277.000],
  ["M9", 105.540, 279.000],
  ["M9", 105.540, 281.000],
  ["M9", 105.540, 283.000],
  ["M9", 115.540, 367.000],
  ["M9", 115.540, 369.000],
  ["M9", 115.540, 371.000],
  ["M9", 115.540, 373.000],
  ["M9", 115.540, 375.000],
  ["M9", 115.540, 377.000],
  ["M9", 115.540, 379.000],
  ["M9", 115.540, 381.000],
  ["M9", 115.540, 383.000],
  ["M9", 105.540, 367.000],
  ["M9", 105.540, 369.000],
  ["M9", 105.540, 371.000],
  ["M9", 105.540, 373.000],
  ["M9", 105.540, 375.000],
  ["M9", 105.540, 377.000],
  ["M9", 105.540, 379.000],
  ["M9", 105.540, 381.000],
  ["M9", 105.540, 383.000],
  ["M9", 115.540, 467.000],
  ["M9", 115.540, 469.000],
  ["M9", 115.540, 471.000],
  ["M9", 115.540, 473.000],
  ["M9", 115.540, 475.000],
  ["M9", 115.540, 477.000],
  ["M9", 115.540, 479.000],
  ["M9", 115.540, 481.000],
  ["M9", 115.540, 483.000],
  ["M9", 105.540, 467.000],
  ["M9", 105.540, 469.000],
  ["M9", 105.540, 471.000],
  ["M9", 105.540, 473.000],
  ["M9", 105.540, 475.000],
  ["M9", 105.540, 477.000],
  ["M9", 105.540, 479.000],
  ["M9", 105.540, 481.000],
  ["M9", 105.540, 483.000],
  ["M9", 165.540, 17.000],
  ["M9", 165.540, 19.000],
  ["M9", 165.540, 21.000],
  ["M9", 165.540, 23.000],
  ["M9", 165.540, 25.000],
  ["M9", 165.540, 27.000],
  ["M9", 165.540, 29.000],
  ["M9", 165.540, 31.000],
  ["M9", 165.540, 33.000],
  ["M9", 155.540, 17.000],
  ["M9", 155.540, 19.000],
  ["M9", 155.540, 21.000],
  ["M9", 155.540, 23.000],
  ["M9", 155.540, 25.000],
  ["M9", 155.540, 27.000],
  ["M9", 155.540, 29.000],
  ["M9", 155.540, 31.000],
  ["M9", 155.540, 33.000],
  ["M9", 165.540, 117.000],
  ["M9", 165.540, 119.000],
  ["M9", 165.540, 121.000],
  ["M9", 165.540, 123.000],
  ["M9", 165.540, 125.000],
  ["M9", 165.540, 127.000],
  ["M9", 165.540, 129.000],
  ["M9", 165.540, 131.000],
  ["M9", 165.540, 133.000],
  ["M9", 155.540, 117.000],
  ["M9", 155.540, 119.000],
  ["M9", 155.540, 121.000],
  ["M9", 155.540, 123.000],
  ["M9", 155.540, 125.000],
  ["M9", 155.540, 127.000],
  ["M9", 155.540, 129.000],
  ["M9", 155.540, 131.000],
  ["M9", 155.540, 133.000],
  ["M9", 165.540, 217.000],
  ["M9", 165.540, 219.000],
  ["M9", 165.540, 221.000],
  ["M9", 165.540, 223.000],
  ["M9", 165.540, 225.000],
  ["M9", 165.540, 227.000],
  ["M9", 165.540, 229.000],
  ["M9", 165.540, 231.000],
  ["M9", 165.540, 233.000],
  ["M9", 155.540, 217.000],
  ["M9", 155.540, 219.000],
  ["M9", 155.540, 221.000],
  ["M9", 155.540, 223.000],
  ["M9", 155.540, 225.000],
  ["M9", 155.540, 227.000],
  ["M9", 155.540, 229.000],
  ["M9", 155.540, 231.000],
  ["M9", 155.540, 233.000],
  ["M9", 215.540, 67.000],
  ["M9", 215.540, 69.000],
  ["M9", 215.540, 71.000],
  ["M9", 215.540, 73.000],
  ["M9", 215.540, 75.000],
  ["M9", 215.540, 77.000],
  ["M9", 215.540, 79.000],
  ["M9", 215.540, 81.000],
  ["M9", 215.540, 83.000],
  ["M9", 205.540, 67.000],
  ["M9", 205.540, 69.000],
  ["M9", 205.540, 71.000],
  ["M9", 205.540, 73.000],
  ["M9", 205.540, 75.000],
  ["M9", 205.540, 77.000],
  ["M9", 205.540, 79.000],
  ["M9", 205.540, 81.000],
  ["M9", 205.540, 83.000],
  ["M9", 215.540, 167.000],
  ["M9", 215.540, 169.000],
  ["M9", 215.540, 171.000],
  ["M9", 215.540, 173.000],
  ["M9", 215.540, 175.000],
  ["M9", 215.540, 177.000],
  ["M9", 215.540, 179.000],
  ["M9", 215.540, 181.000],
  ["M9", 215.540, 183.000],
  ["M9", 205.540, 167.000],
  ["M9", 205.540, 169.000],
  ["M9", 205.540, 171.000],
  ["M9", 205.540, 173.000],
  ["M9", 205.540, 175.000],
  ["M9", 205.540, 177.000],
  ["M9", 205.540, 179.000],
  ["M9", 205.540, 181.000],
  ["M9", 205.540, 183.000],
  ["M9", 265.540, 17.000],
  ["M9", 265.540, 19.000],
  ["M9", 265.540, 21.000],
  ["M9", 265.540, 23.000],
  ["M9", 265.540, 25.000],
  ["M9", 265.540, 27.000],
  ["M9", 265.540, 29.000],
  ["M9", 265.540, 31.000],
  ["M9", 265.540, 33.000],
  ["M9", 255.540, 17.000],
  ["M9", 255.540, 19.000],
  ["M9", 255.540, 21.000],
  ["M9", 255.540, 23.000],
  ["M9", 255.540, 25.000],
  ["M9", 255.540, 27.000],
  ["M9", 255.540, 29.000],
  ["M9", 255.540, 31.000],
  ["M9", 255.540, 33.000],
  ["M9", 265.540, 117.000],
  ["M9", 265.540, 119.000],
  ["M9", 265.540, 121.000],
  ["M9", 265.540, 123.000],
  ["M9", 265.540, 125.000],
  ["M9", 265.540, 127.000],
  ["M9", 265.540, 129.000],
  ["M9", 265.540, 131.000],
  ["M9", 265.540, 133.000],
  ["M9", 255.540, 117.000],
  ["M9", 255.540, 119.000],
  ["M9", 255.540, 121.000],
  ["M9", 255.540, 123.000],
  ["M9", 255.540, 125.000],
  ["M9", 255.540, 127.000],
  ["M9", 255.540, 129.000],
  ["M9", 255.540, 131.000],
  ["M9", 255.540, 133.000],
  ["M9", 265.540, 217.000],
  ["M9", 265.540, 219.000],
  ["M9", 265.540, 221.000],
  ["M9", 265.540, 223.000],
  ["M9", 265.540, 225.000],
  ["M9", 265.540, 227.000],
  ["M9", 265.540, 229.000],
  ["M9", 265.540, 231.000],
  ["M9", 265.540, 233.000],
  ["M9", 255.540, 217.000],
  ["M9", 255.540, 219.000],
  ["M9", 255.540, 221.000],
  ["M9", 255.540, 223.000],
  ["M9", 255.540, 225.000],
  ["M9", 255.540, 227.000],
  ["M9", 255.540, 229.000],
  ["M9", 255.540, 231.000],
  ["M9", 255.540, 233.000]
]
