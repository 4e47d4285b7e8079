# ------------------------------------------------------------------
# power_sources.toml   supply feed points, generated
# ------------------------------------------------------------------
# Written by scripts/power_sources.tcl from 6_final.odb; do not edit.
[power]
sources.VDD = [
    ["M9", 14.960, 3.151],
    ["M9", 14.960, 43.151],
    ["M9", 14.960, 83.151],
    ["M9", 14.960, 123.151],
    ["M9", 14.960, 163.151],
    ["M9", 36.560, 3.151],
    ["M9", 36.560, 43.151],
    ["M9", 36.560, 83.151],
    ["M9", 36.560, 123.151],
    ["M9", 36.560, 163.151],
    ["M9", 58.160, 3.151],
    ["M9", 58.160, 43.151],
    ["M9", 58.160, 83.151],
    ["M9", 58.160, 123.151],
    ["M9", 58.160, 163.151],
    ["M9", 79.760, 3.151],
    ["M9", 79.760, 43.151],
    ["M9", 79.760, 83.151],
    ["M9", 79.760, 123.151],
    ["M9", 79.760, 163.151],
    ["M9", 101.360, 3.151],
    ["M9", 101.360, 43.151],
    ["M9", 101.360, 83.151],
    ["M9", 101.360, 123.151],
    ["M9", 101.360, 163.151],
    ["M9", 122.960, 3.151],
    ["M9", 122.960, 43.151],
    ["M9", 122.960, 83.151],
    ["M9", 122.960, 123.151],
    ["M9", 122.960, 163.151],
    ["M9", 144.560, 3.151],
    ["M9", 144.560, 43.151],
    ["M9", 144.560, 83.151],
    ["M9", 144.560, 123.151],
    ["M9", 144.560, 163.151],
    ["M9", 166.160, 3.151],
    ["M9", 166.160, 43.151],
    ["M9", 166.160, 83.151],
    ["M9", 166.160, 123.151],
    ["M9", 166.160, 163.151],
    ["M9", 187.760, 3.151],
    ["M9", 187.760, 43.151],
    ["M9", 187.760, 83.151],
    ["M9", 187.760, 123.151],
    ["M9", 187.760, 163.151],
    ["M9", 209.360, 3.151],
    ["M9", 209.360, 43.151],
    ["M9", 209.360, 83.151],
    ["M9", 209.360, 123.151],
    ["M9", 209.360, 163.151],
    ["M9", 230.960, 3.151],
    ["M9", 230.960, 43.151],
    ["M9", 230.960, 83.151],
    ["M9", 230.960, 123.151],
    ["M9", 230.960, 163.151],
    ["M9", 252.560, 3.151],
    ["M9", 252.560, 43.151],
    ["M9", 252.560, 83.151],
    ["M9", 252.560, 123.151],
    ["M9", 252.560, 163.151],
    ["M9", 274.160, 3.151],
    ["M9", 274.160, 43.151],
    ["M9", 274.160, 83.151],
    ["M9", 274.160, 123.151],
    ["M9", 274.160, 163.151],
    ["M9", 295.760, 3.151],
    ["M9", 295.760, 43.151],
    ["M9", 295.760, 83.151],
    ["M9", 295.760, 123.151],
    ["M9", 295.760, 163.151],
    ["M9", 317.360, 3.151],
    ["M9", 317.360, 43.151],
    ["M9", 317.360, 83.151],
    ["M9", 317.360, 123.151],
    ["M9", 317.360, 163.151],
    ["M9", 338.960, 3.151],
    ["M9", 338.960, 43.151],
    ["M9", 338.960, 83.151],
    ["M9", 338.960, 123.151],
    ["M9", 338.960, 163.151],
]
sources.VSS = [
    ["M9", 4.160, 3.151],
    ["M9", 4.160, 43.151],
    ["M9", 4.160, 83.151],
    ["M9", 4.160, 123.151],
    ["M9", 4.160, 163.151],
    ["M9", 25.760, 3.151],
    ["M9", 25.760, 43.151],
    ["M9", 25.760, 83.151],
    ["M9", 25.760, 123.151],
    ["M9", 25.760, 163.151],
    ["M9", 47.360, 3.151],
    ["M9", 47.360, 43.151],
    ["M9", 47.360, 83.151],
    ["M9", 47.360, 123.151],
    ["M9", 47.360, 163.151],
    ["M9", 68.960, 3.151],
    ["M9", 68.960, 43.151],
    ["M9", 68.960, 83.151],
    ["M9", 68.960, 123.151],
    ["M9", 68.960, 163.151],
    ["M9", 90.560, 3.151],
    ["M9", 90.560, 43.151],
    ["M9", 90.560, 83.151],
    ["M9", 90.560, 123.151],
    ["M9", 90.560, 163.151],
    ["M9", 112.160, 3.151],
    ["M9", 112.160, 43.151],
    ["M9", 112.160, 83.151],
    ["M9", 112.160, 123.151],
    ["M9", 112.160, 163.151],
    ["M9", 133.760, 3.151],
    ["M9", 133.760, 43.151],
    ["M9", 133.760, 83.151],
    ["M9", 133.760, 123.151],
    ["M9", 133.760, 163.151],
    ["M9", 155.360, 3.151],
    ["M9", 155.360, 43.151],
    ["M9", 155.360, 83.151],
    ["M9", 155.360, 123.151],
    ["M9", 155.360, 163.151],
    ["M9", 176.960, 3.151],
    ["M9", 176.960, 43.151],
    ["M9", 176.960, 83.151],
    ["M9", 176.960, 123.151],
    ["M9", 176.960, 163.151],
    ["M9", 198.560, 3.151],
    ["M9", 198.560, 43.151],
    ["M9", 198.560, 83.151],
    ["M9", 198.560, 123.151],
    ["M9", 198.560, 163.151],
    ["M9", 220.160, 3.151],
    ["M9", 220.160, 43.151],
    ["M9", 220.160, 83.151],
    ["M9", 220.160, 123.151],
    ["M9", 220.160, 163.151],
    ["M9", 241.760, 3.151],
    ["M9", 241.760, 43.151],
    ["M9", 241.760, 83.151],
    ["M9", 241.760, 123.151],
    ["M9", 241.760, 163.151],
    ["M9", 263.360, 3.151],
    ["M9", 263.360, 43.151],
    ["M9", 263.360, 83.151],
    ["M9", 263.360, 123.151],
    ["M9", 263.360, 163.151],
    ["M9", 284.960, 3.151],
    ["M9", 284.960, 43.151],
    ["M9", 284.960, 83.151],
    ["M9", 284.960, 123.151],
    ["M9", 284.960, 163.151],
    ["M9", 306.560, 3.151],
    ["M9", 306.560, 43.151],
    ["M9", 306.560, 83.151],
    ["M9", 306.560, 123.151],
    ["M9", 306.560, 163.151],
    ["M9", 328.160, 3.151],
    ["M9", 328.160, 43.151],
    ["M9", 328.160, 83.151],
    ["M9", 328.160, 123.151],
    ["M9", 328.160, 163.151],
    ["M9", 349.760, 3.151],
    ["M9", 349.760, 43.151],
    ["M9", 349.760, 83.151],
    ["M9", 349.760, 123.151],
    ["M9", 349.760, 163.151],
]
