# Written by the top's floorplan (flow/top/bumps.tcl): source points under the supply bumps.
[power]
sources.VDD = [
  ["M9", 58.140, 183.000],
  ["M9", 58.140, 267.000],
  ["M9", 58.140, 269.000],
  ["M9", 58.140, 271.000],
  ["M9", 58.140, 273.000],
  ["M9", 58.140, 275.000],
  ["M9", 58.140, 277.000],
  ["M9", 58.140, 279.000],
  ["M9", 58.140, 281.000],
  ["M9", 58.140, 283.000],
  ["M9", 58.140, 367.000],
  ["M9", 58.140, 369.000],
  ["M9", 58.140, 371.000],
  ["M9", 58.140, 373.000],
  ["M9", 58.140, 375.000],
  ["M9", 58.140, 377.000],
  ["M9", 58.140, 379.000],
  ["M9", 58.140, 381.000],
  ["M9", 58.140, 383.000],
  ["M9", 58.140, 467.000],
  ["M9", 58.140, 469.000],
  ["M9", 58.140, 471.000],
  ["M9", 58.140, 473.000],
  ["M9", 58.140, 475.000],
  ["M9", 58.140, 477.000],
  ["M9", 58.140, 479.000],
  ["M9", 58.140, 481.000],
  ["M9", 58.140, 483.000],
  ["M9", 108.140, 217.000],
  ["M9", 108.140, 219.000],
  ["M9", 108.140, 221.000],
  ["M9", 108.140, 223.000],
  ["M9", 108.140, 225.000],
  ["M9", 108.140, 227.000],
  ["M9", 108.140, 229.000],
  ["M9", 108.140, 231.000],
  ["M9", 108.140, 233.000],
  ["M9", 108.140, 317.000],
  ["M9", 108.140, 319.000],
  ["M9", 108.140, 321.000],
  ["M9", 108.140, 323.000],
  ["M9", 108.140, 325.000],
  ["M9", 108.140, 327.000],
  ["M9", 108.140, 329.000],
  ["M9", 108.140, 331.000],
  ["M9", 108.140, 333.000],
  ["M9", 108.140, 417.000],
  ["M9", 108.140, 419.000],
  ["M9", 108.140, 421.000],
  ["M9", 108.140, 423.000],
  ["M9", 108.140, 425.000],
  ["M9", 108.140, 427.000],
  ["M9", 108.140, 429.000],
  ["M9", 108.140, 431.000],
  ["M9", 108.140, 433.000],
  ["M9", 158.140, 183.000],
  ["M9", 208.140, 217.000],
  ["M9", 208.140, 219.000],
  ["M9", 208.140, 221.000],
  ["M9", 208.140, 223.000],
  ["M9", 208.140, 225.000],
  ["M9", 208.140, 227.000],
  ["M9", 208.140, 229.000],
  ["M9", 208.140, 231.000],
  ["M9", 208.140, 233.000],
  ["M9", 258.140, 67.000],
  ["M9", 258.140, 69.000],
  ["M9", 258.140, 71.000],
  ["M9", 258.140, 73.000],
  ["M9", 258.140, 75.000],
  ["M9", 258.140, 77.000],
  ["M9", 258.140, 79.000],
  ["M9", 258.140, 81.000],
  ["M9", 258.140, 83.000],
  ["M9", 258.140, 167.000],
  ["M9", 258.140, 169.000],
  ["M9", 258.140, 171.000],
  ["M9", 258.140, 173.000],
  ["M9", 258.140, 175.000],
  ["M9", 258.140, 177.000],
  ["M9", 258.140, 179.000],
  ["M9", 258.140, 181.000],
  ["M9", 258.140, 183.000]
]
sources.VDD_SW = [
  ["M9", 58.140, 67.000],
  ["M9", 58.140, 69.000],
  ["M9", 58.140, 71.000],
  ["M9", 58.140, 73.000],
  ["M9", 58.140, 75.000],
  ["M9", 58.140, 77.000],
  ["M9", 58.140, 79.000],
  ["M9", 58.140, 81.000],
  ["M9", 58.140, 83.000],
  ["M9", 108.140, 17.000],
  ["M9", 108.140, 19.000],
  ["M9", 108.140, 21.000],
  ["M9", 108.140, 23.000],
  ["M9", 108.140, 25.000],
  ["M9", 108.140, 27.000],
  ["M9", 108.140, 29.000],
  ["M9", 108.140, 31.000],
  ["M9", 108.140, 33.000],
  ["M9", 108.140, 117.000],
  ["M9", 108.140, 119.000],
  ["M9", 108.140, 121.000],
  ["M9", 108.140, 123.000],
  ["M9", 108.140, 125.000],
  ["M9", 108.140, 127.000],
  ["M9", 108.140, 129.000],
  ["M9", 108.140, 131.000],
  ["M9", 108.140, 133.000],
  ["M9", 158.140, 67.000],
  ["M9", 158.140, 69.000],
  ["M9", 158.140, 71.000],
  ["M9", 158.140, 73.000],
  ["M9", 158.140, 75.000],
  ["M9", 158.140, 77.000],
  ["M9", 158.140, 79.000],
  ["M9", 158.140, 81.000],
  ["M9", 158.140, 83.000],
  ["M9", 208.140, 17.000],
  ["M9", 208.140, 19.000],
  ["M9", 208.140, 21.000],
  ["M9", 208.140, 23.000],
  ["M9", 208.140, 25.000],
  ["M9", 208.140, 27.000],
  ["M9", 208.140, 29.000],
  ["M9", 208.140, 31.000],
  ["M9", 208.140, 33.000],
  ["M9", 208.140, 117.000],
  ["M9", 208.140, 119.000],
  ["M9", 208.140, 121.000],
  ["M9", 208.140, 123.000],
  ["M9", 208.140, 125.000],
  ["M9", 208.140, 127.000],
  ["M9", 208.140, 129.000],
  ["M9", 208.140, 131.000],
  ["M9", 208.140, 133.000]
]
sources.VSS = [
  ["M9", 55.540, 17.000],
  ["M9", 55.540, 19.000],
  ["M9", 55.540, 21.000],
  ["M9", 55.540, 23.000],
  ["M9", 55.540, 25.000],
  ["M9", 55.540, 27.000],
  ["M9", 55.540, 29.000],
  ["M9", 55.540, 31.000],
  ["M9", 55.540, 33.000],
  ["M9", 55.540, 117.000],
  ["M9", 55.540, 119.000],
  ["M9", 55.540, 121.000],
  ["M9", 55.540, 123.000],
  ["M9", 55.540, 125.000],
  ["M9", 55.540, 127.000],
  ["M9", 55.540, 129.000],
  ["M9", 55.540, 131.000],
  ["M9", 55.540, 133.000],
  ["M9", 55.540, 217.000],
  ["M9", 55.540, 219.000],
  ["M9", 55.540, 221.000],
  ["M9", 55.540, 223.000],
  ["M9", 55.540, 225.000],
  ["M9", 55.540, 227.000],
  ["M9", 55.540, 229.000],
  ["M9", 55.540, 231.000],
  ["M9", 55.540, 233.000],
  ["M9", 55.540, 317.000],
  ["M9", 55.540, 319.000],
  ["M9", 55.540, 321.000],
  ["M9", 55.540, 323.000],
  ["M9", 55.540, 325.000],
  ["M9", 55.540, 327.000],
  ["M9", 55.540, 329.000],
  ["M9", 55.540, 331.000],
  ["M9", 55.540, 333.000],
  ["M9", 55.540, 417.000],
  ["M9", 55.540, 419.000],
  ["M9", 55.540, 421.000],
  ["M9", 55.540, 423.000],
  ["M9", 55.540, 425.000],
  ["M9", 55.540, 427.000],
  ["M9", 55.540, 429.000],
  ["M9", 55.540, 431.000],
  ["M9", 55.540, 433.000],
  ["M9", 105.540, 67.000],
  ["M9", 105.540, 69.000],
  ["M9", 105.540, 71.000],
  ["M9", 105.540, 73.000],
  ["M9", 105.540, 75.000],
  ["M9", 105.540, 77.000],
  ["M9", 105.540, 79.000],
  ["M9", 105.540, 81.000],
  ["M9", 105.540, 83.000],
  ["M9", 105.540, 181.000],
  ["M9", 105.540, 183.000],
  ["M9", 105.540, 167.000],
  ["M9", 105.540, 169.000],
  ["M9", 105.540, 171.000],
  ["M9", 105.540, 173.000],
  ["M9", 105.540, 175.000],
  ["M9", 105.540, 177.000],
  ["M9", 105.540, 179.000],
  ["M9", 105.540, 267.000],
  ["M9", 105.540, 269.000],
  ["M9", 105.540, 271.000],
  ["M9", 105.540, 273.000],
  ["M9", 105.540, 275.000],
  ["M9", 105.540, 277.000],
  ["M9", 105.540, 279.000],
  ["M9", 105.540, 281.000],
  ["M9", 105.540, 283.000],
  ["M9", 105.540, 367.000],
  ["M9", 105.540, 369.000],
  ["M9", 105.540, 371.000],
  ["M9", 105.540, 373.000],
  ["M9", 105.540, 375.000],
  ["M9", 105.540, 377.000],
  ["M9", 105.540, 379.000],
  ["M9", 105.540, 381.000],
  ["M9", 105.540, 383.000],
  ["M9", 105.540, 467.000],
  ["M9", 105.540, 469.000],
  ["M9", 105.540, 471.000],
  ["M9", 105.540, 473.000],
  ["M9", 105.540, 475.000],
  ["M9", 105.540, 477.000],
  ["M9", 105.540, 479.000],
  ["M9", 105.540, 481.000],
  ["M9", 105.540, 483.000],
  ["M9", 155.540, 17.000],
  ["M9", 155.540, 19.000],
  ["M9", 155.540, 21.000],
  ["M9", 155.540, 23.000],
  ["M9", 155.540, 25.000],
  ["M9", 155.540, 27.000],
  ["M9", 155.540, 29.000],
  ["M9", 155.540, 31.000],
  ["M9", 155.540, 33.000],
  ["M9", 155.540, 117.000],
  ["M9", 155.540, 119.000],
  ["M9", 155.540, 121.000],
  ["M9", 155.540, 123.000],
  ["M9", 155.540, 125.000],
  ["M9", 155.540, 127.000],
  ["M9", 155.540, 129.000],
  ["M9", 155.540, 131.000],
  ["M9", 155.540, 133.000],
  ["M9", 155.540, 217.000],
  ["M9", 155.540, 219.000],
  ["M9", 155.540, 221.000],
  ["M9", 155.540, 223.000],
  ["M9", 155.540, 225.000],
  ["M9", 155.540, 227.000],
  ["M9", 155.540, 229.000],
  ["M9", 155.540, 231.000],
  ["M9", 155.540, 233.000],
  ["M9", 205.540, 67.000],
  ["M9", 205.540, 69.000],
  ["M9", 205.540, 71.000],
  ["M9", 205.540, 73.000],
  ["M9", 205.540, 75.000],
  ["M9", 205.540, 77.000],
  ["M9", 205.540, 79.000],
  ["M9", 205.540, 81.000],
  ["M9", 205.540, 83.000],
  ["M9", 205.540, 181.000],
  ["M9", 205.540, 183.000],
  ["M9", 205.540, 167.000],
  ["M9", 205.540, 169.000],
  ["M9", 205.540, 171.000],
  ["M9", 205.540, 173.000],
  ["M9", 205.540, 175.000],
  ["M9", 205.540, 177.000],
  ["M9", 205.540, 179.000],
  ["M9", 255.540, 17.000],
  ["M9", 255.540, 19.000],
  ["M9", 255.540, 21.000],
  ["M9", 255.540, 23.000],
  ["M9", 255.540, 25.000],
  ["M9", 255.540, 27.000],
  ["M9", 255.540, 29.000],
  ["M9", 255.540, 31.000],
  ["M9", 255.540, 33.000],
  ["M9", 255.540, 117.000],
  ["M9", 255.540, 119.000],
  ["M9", 255.540, 121.000],
  ["M9", 255.540, 123.000],
  ["M9", 255.540, 125.000],
  ["M9", 255.540, 127.000],
  ["M9", 255.540, 129.000],
  ["M9", 255.540, 131.000],
  ["M9", 255.540, 133.000],
  ["M9", 255.540, 217.000],
  ["M9", 255.540, 219.000],
  ["M9", 255.540, 221.000],
  ["M9", 255.540, 223.000],
  ["M9", 255.540, 225.000],
  ["M9", 255.540, 227.000],
  ["M9", 255.540, 229.000],
  ["M9", 255.540, 231.000]
]
