# ============================================================================
# filter_lane_feeds.toml : supply feed points of the filter_lane partition
# ============================================================================

# Where the top's M7 straps cross the M6 straps of u_lane0 (N), in the
# partition's own frame.
# u_lane2 (FN) meets the VSS straps up to 0.064 um from these.
# u_lane3 (FN) meets the VSS straps up to 0.064 um from these.
[power]
sources.VDD = [
    ["M6", 7.248, 1.977], ["M6", 15.888, 1.977], ["M6", 24.528, 1.977], ["M6", 33.168, 1.977],
    ["M6", 41.808, 1.977], ["M6", 50.448, 1.977], ["M6", 59.088, 1.977], ["M6", 67.728, 1.977],
    ["M6", 76.368, 1.977], ["M6", 85.008, 1.977], ["M6", 93.648, 1.977], ["M6", 102.288, 1.977],
    ["M6", 110.928, 1.977], ["M6", 119.568, 1.977], ["M6", 128.208, 1.977], ["M6", 136.848, 1.977],
    ["M6", 145.488, 1.977], ["M6", 154.128, 1.977], ["M6", 162.768, 1.977], ["M6", 171.408, 1.977],
    ["M6", 180.048, 1.977], ["M6", 188.688, 1.977], ["M6", 7.248, 12.777], ["M6", 15.888, 12.777],
    ["M6", 24.528, 12.777], ["M6", 33.168, 12.777], ["M6", 41.808, 12.777], ["M6", 50.448, 12.777],
    ["M6", 59.088, 12.777], ["M6", 67.728, 12.777], ["M6", 76.368, 12.777], ["M6", 85.008, 12.777],
    ["M6", 93.648, 12.777], ["M6", 102.288, 12.777], ["M6", 110.928, 12.777], ["M6", 119.568, 12.777],
    ["M6", 128.208, 12.777], ["M6", 136.848, 12.777], ["M6", 145.488, 12.777], ["M6", 154.128, 12.777],
    ["M6", 162.768, 12.777], ["M6", 171.408, 12.777], ["M6", 180.048, 12.777], ["M6", 188.688, 12.777],
    ["M6", 7.248, 23.577], ["M6", 15.888, 23.577], ["M6", 24.528, 23.577], ["M6", 33.168, 23.577],
    ["M6", 41.808, 23.577], ["M6", 50.448, 23.577], ["M6", 59.088, 23.577], ["M6", 67.728, 23.577],
    ["M6", 76.368, 23.577], ["M6", 85.008, 23.577], ["M6", 93.648, 23.577], ["M6", 102.288, 23.577],
    ["M6", 110.928, 23.577], ["M6", 119.568, 23.577], ["M6", 128.208, 23.577], ["M6", 136.848, 23.577],
    ["M6", 145.488, 23.577], ["M6", 154.128, 23.577], ["M6", 162.768, 23.577], ["M6", 171.408, 23.577],
    ["M6", 180.048, 23.577], ["M6", 188.688, 23.577], ["M6", 7.248, 34.377], ["M6", 15.888, 34.377],
    ["M6", 24.528, 34.377], ["M6", 33.168, 34.377], ["M6", 41.808, 34.377], ["M6", 50.448, 34.377],
    ["M6", 59.088, 34.377], ["M6", 67.728, 34.377], ["M6", 76.368, 34.377], ["M6", 85.008, 34.377],
    ["M6", 93.648, 34.377], ["M6", 102.288, 34.377], ["M6", 110.928, 34.377], ["M6", 119.568, 34.377],
    ["M6", 128.208, 34.377], ["M6", 136.848, 34.377], ["M6", 145.488, 34.377], ["M6", 154.128, 34.377],
    ["M6", 162.768, 34.377], ["M6", 171.408, 34.377], ["M6", 180.048, 34.377], ["M6", 188.688, 34.377],
    ["M6", 7.248, 45.177], ["M6", 15.888, 45.177], ["M6", 24.528, 45.177], ["M6", 33.168, 45.177],
    ["M6", 41.808, 45.177], ["M6", 50.448, 45.177], ["M6", 59.088, 45.177], ["M6", 67.728, 45.177],
    ["M6", 76.368, 45.177], ["M6", 85.008, 45.177], ["M6", 93.648, 45.177], ["M6", 102.288, 45.177],
    ["M6", 110.928, 45.177], ["M6", 119.568, 45.177], ["M6", 128.208, 45.177], ["M6", 136.848, 45.177],
    ["M6", 145.488, 45.177], ["M6", 154.128, 45.177], ["M6", 162.768, 45.177], ["M6", 171.408, 45.177],
    ["M6", 180.048, 45.177], ["M6", 188.688, 45.177], ["M6", 7.248, 55.977], ["M6", 15.888, 55.977],
    ["M6", 24.528, 55.977], ["M6", 33.168, 55.977], ["M6", 41.808, 55.977], ["M6", 50.448, 55.977],
    ["M6", 59.088, 55.977], ["M6", 67.728, 55.977], ["M6", 76.368, 55.977], ["M6", 85.008, 55.977],
    ["M6", 93.648, 55.977], ["M6", 102.288, 55.977], ["M6", 110.928, 55.977], ["M6", 119.568, 55.977],
    ["M6", 128.208, 55.977], ["M6", 136.848, 55.977], ["M6", 145.488, 55.977], ["M6", 154.128, 55.977],
    ["M6", 162.768, 55.977], ["M6", 171.408, 55.977], ["M6", 180.048, 55.977], ["M6", 188.688, 55.977],
    ["M6", 7.248, 66.777], ["M6", 15.888, 66.777], ["M6", 24.528, 66.777], ["M6", 33.168, 66.777],
    ["M6", 41.808, 66.777], ["M6", 50.448, 66.777], ["M6", 59.088, 66.777], ["M6", 67.728, 66.777],
    ["M6", 76.368, 66.777], ["M6", 85.008, 66.777], ["M6", 93.648, 66.777], ["M6", 102.288, 66.777],
    ["M6", 110.928, 66.777], ["M6", 119.568, 66.777], ["M6", 128.208, 66.777], ["M6", 136.848, 66.777],
    ["M6", 145.488, 66.777], ["M6", 154.128, 66.777], ["M6", 162.768, 66.777], ["M6", 171.408, 66.777],
    ["M6", 180.048, 66.777], ["M6", 188.688, 66.777], ["M6", 7.248, 77.577], ["M6", 15.888, 77.577],
    ["M6", 24.528, 77.577], ["M6", 33.168, 77.577], ["M6", 41.808, 77.577], ["M6", 50.448, 77.577],
    ["M6", 59.088, 77.577], ["M6", 67.728, 77.577], ["M6", 76.368, 77.577], ["M6", 85.008, 77.577],
    ["M6", 93.648, 77.577], ["M6", 102.288, 77.577], ["M6", 110.928, 77.577], ["M6", 119.568, 77.577],
    ["M6", 128.208, 77.577], ["M6", 136.848, 77.577], ["M6", 145.488, 77.577], ["M6", 154.128, 77.577],
    ["M6", 162.768, 77.577], ["M6", 171.408, 77.577], ["M6", 180.048, 77.577], ["M6", 188.688, 77.577],
    ["M6", 7.248, 88.377], ["M6", 15.888, 88.377], ["M6", 24.528, 88.377], ["M6", 33.168, 88.377],
    ["M6", 41.808, 88.377], ["M6", 50.448, 88.377], ["M6", 59.088, 88.377], ["M6", 67.728, 88.377],
    ["M6", 76.368, 88.377], ["M6", 85.008, 88.377], ["M6", 93.648, 88.377], ["M6", 102.288, 88.377],
    ["M6", 110.928, 88.377], ["M6", 119.568, 88.377], ["M6", 128.208, 88.377], ["M6", 136.848, 88.377],
    ["M6", 145.488, 88.377], ["M6", 154.128, 88.377], ["M6", 162.768, 88.377], ["M6", 171.408, 88.377],
    ["M6", 180.048, 88.377], ["M6", 188.688, 88.377], ["M6", 7.248, 99.177], ["M6", 15.888, 99.177],
    ["M6", 24.528, 99.177], ["M6", 33.168, 99.177], ["M6", 41.808, 99.177], ["M6", 50.448, 99.177],
    ["M6", 59.088, 99.177], ["M6", 67.728, 99.177], ["M6", 76.368, 99.177], ["M6", 85.008, 99.177],
    ["M6", 93.648, 99.177], ["M6", 102.288, 99.177], ["M6", 110.928, 99.177], ["M6", 119.568, 99.177],
    ["M6", 128.208, 99.177], ["M6", 136.848, 99.177], ["M6", 145.488, 99.177], ["M6", 154.128, 99.177],
    ["M6", 162.768, 99.177], ["M6", 171.408, 99.177], ["M6", 180.048, 99.177], ["M6", 188.688, 99.177],
    ["M6", 7.248, 109.977], ["M6", 15.888, 109.977], ["M6", 24.528, 109.977], ["M6", 33.168, 109.977],
    ["M6", 41.808, 109.977], ["M6", 50.448, 109.977], ["M6", 59.088, 109.977], ["M6", 67.728, 109.977],
    ["M6", 76.368, 109.977], ["M6", 85.008, 109.977], ["M6", 93.648, 109.977], ["M6", 102.288, 109.977],
    ["M6", 110.928, 109.977], ["M6", 119.568, 109.977], ["M6", 128.208, 109.977], ["M6", 136.848, 109.977],
    ["M6", 145.488, 109.977], ["M6", 154.128, 109.977], ["M6", 162.768, 109.977], ["M6", 171.408, 109.977],
    ["M6", 180.048, 109.977], ["M6", 188.688, 109.977], ["M6", 7.248, 120.777], ["M6", 15.888, 120.777],
    ["M6", 24.528, 120.777], ["M6", 33.168, 120.777], ["M6", 41.808, 120.777], ["M6", 50.448, 120.777],
    ["M6", 59.088, 120.777], ["M6", 67.728, 120.777], ["M6", 76.368, 120.777], ["M6", 85.008, 120.777],
    ["M6", 93.648, 120.777], ["M6", 102.288, 120.777], ["M6", 110.928, 120.777], ["M6", 119.568, 120.777],
    ["M6", 128.208, 120.777], ["M6", 136.848, 120.777], ["M6", 145.488, 120.777], ["M6", 154.128, 120.777],
    ["M6", 162.768, 120.777], ["M6", 171.408, 120.777], ["M6", 180.048, 120.777], ["M6", 188.688, 120.777],
    ["M6", 7.248, 131.577], ["M6", 15.888, 131.577], ["M6", 24.528, 131.577], ["M6", 33.168, 131.577],
    ["M6", 41.808, 131.577], ["M6", 50.448, 131.577], ["M6", 59.088, 131.577], ["M6", 67.728, 131.577],
    ["M6", 76.368, 131.577], ["M6", 85.008, 131.577], ["M6", 93.648, 131.577], ["M6", 102.288, 131.577],
    ["M6", 110.928, 131.577], ["M6", 119.568, 131.577], ["M6", 128.208, 131.577], ["M6", 136.848, 131.577],
    ["M6", 145.488, 131.577], ["M6", 154.128, 131.577], ["M6", 162.768, 131.577], ["M6", 171.408, 131.577],
    ["M6", 180.048, 131.577], ["M6", 188.688, 131.577], ["M6", 7.248, 142.377], ["M6", 15.888, 142.377],
    ["M6", 24.528, 142.377], ["M6", 33.168, 142.377], ["M6", 41.808, 142.377], ["M6", 50.448, 142.377],
    ["M6", 59.088, 142.377], ["M6", 67.728, 142.377], ["M6", 76.368, 142.377], ["M6", 85.008, 142.377],
    ["M6", 93.648, 142.377], ["M6", 102.288, 142.377], ["M6", 110.928, 142.377], ["M6", 119.568, 142.377],
    ["M6", 128.208, 142.377], ["M6", 136.848, 142.377], ["M6", 145.488, 142.377], ["M6", 154.128, 142.377],
    ["M6", 162.768, 142.377], ["M6", 171.408, 142.377], ["M6", 180.048, 142.377], ["M6", 188.688, 142.377],
    ["M6", 7.248, 153.177], ["M6", 15.888, 153.177], ["M6", 24.528, 153.177], ["M6", 33.168, 153.177],
    ["M6", 41.808, 153.177], ["M6", 50.448, 153.177], ["M6", 59.088, 153.177], ["M6", 67.728, 153.177],
    ["M6", 76.368, 153.177], ["M6", 85.008, 153.177], ["M6", 93.648, 153.177], ["M6", 102.288, 153.177],
    ["M6", 110.928, 153.177], ["M6", 119.568, 153.177], ["M6", 128.208, 153.177], ["M6", 136.848, 153.177],
    ["M6", 145.488, 153.177], ["M6", 154.128, 153.177], ["M6", 162.768, 153.177], ["M6", 171.408, 153.177],
    ["M6", 180.048, 153.177], ["M6", 188.688, 153.177], ["M6", 7.248, 163.977], ["M6", 15.888, 163.977],
    ["M6", 24.528, 163.977], ["M6", 33.168, 163.977], ["M6", 41.808, 163.977], ["M6", 50.448, 163.977],
    ["M6", 59.088, 163.977], ["M6", 67.728, 163.977], ["M6", 76.368, 163.977], ["M6", 85.008, 163.977],
    ["M6", 93.648, 163.977], ["M6", 102.288, 163.977], ["M6", 110.928, 163.977], ["M6", 119.568, 163.977],
    ["M6", 128.208, 163.977], ["M6", 136.848, 163.977], ["M6", 145.488, 163.977], ["M6", 154.128, 163.977],
    ["M6", 162.768, 163.977], ["M6", 171.408, 163.977], ["M6", 180.048, 163.977], ["M6", 188.688, 163.977],
]
sources.VSS = [
    ["M6", 2.960, 1.593], ["M6", 11.600, 1.593], ["M6", 20.240, 1.593], ["M6", 28.880, 1.593],
    ["M6", 37.520, 1.593], ["M6", 46.160, 1.593], ["M6", 54.800, 1.593], ["M6", 63.440, 1.593],
    ["M6", 72.080, 1.593], ["M6", 80.720, 1.593], ["M6", 89.360, 1.593], ["M6", 98.000, 1.593],
    ["M6", 106.640, 1.593], ["M6", 115.280, 1.593], ["M6", 123.920, 1.593], ["M6", 132.560, 1.593],
    ["M6", 141.200, 1.593], ["M6", 149.840, 1.593], ["M6", 158.480, 1.593], ["M6", 167.120, 1.593],
    ["M6", 175.760, 1.593], ["M6", 184.400, 1.593], ["M6", 2.960, 12.393], ["M6", 11.600, 12.393],
    ["M6", 20.240, 12.393], ["M6", 28.880, 12.393], ["M6", 37.520, 12.393], ["M6", 46.160, 12.393],
    ["M6", 54.800, 12.393], ["M6", 63.440, 12.393], ["M6", 72.080, 12.393], ["M6", 80.720, 12.393],
    ["M6", 89.360, 12.393], ["M6", 98.000, 12.393], ["M6", 106.640, 12.393], ["M6", 115.280, 12.393],
    ["M6", 123.920, 12.393], ["M6", 132.560, 12.393], ["M6", 141.200, 12.393], ["M6", 149.840, 12.393],
    ["M6", 158.480, 12.393], ["M6", 167.120, 12.393], ["M6", 175.760, 12.393], ["M6", 184.400, 12.393],
    ["M6", 2.960, 23.193], ["M6", 11.600, 23.193], ["M6", 20.240, 23.193], ["M6", 28.880, 23.193],
    ["M6", 37.520, 23.193], ["M6", 46.160, 23.193], ["M6", 54.800, 23.193], ["M6", 63.440, 23.193],
    ["M6", 72.080, 23.193], ["M6", 80.720, 23.193], ["M6", 89.360, 23.193], ["M6", 98.000, 23.193],
    ["M6", 106.640, 23.193], ["M6", 115.280, 23.193], ["M6", 123.920, 23.193], ["M6", 132.560, 23.193],
    ["M6", 141.200, 23.193], ["M6", 149.840, 23.193], ["M6", 158.480, 23.193], ["M6", 167.120, 23.193],
    ["M6", 175.760, 23.193], ["M6", 184.400, 23.193], ["M6", 2.960, 33.993], ["M6", 11.600, 33.993],
    ["M6", 20.240, 33.993], ["M6", 28.880, 33.993], ["M6", 37.520, 33.993], ["M6", 46.160, 33.993],
    ["M6", 54.800, 33.993], ["M6", 63.440, 33.993], ["M6", 72.080, 33.993], ["M6", 80.720, 33.993],
    ["M6", 89.360, 33.993], ["M6", 98.000, 33.993], ["M6", 106.640, 33.993], ["M6", 115.280, 33.993],
    ["M6", 123.920, 33.993], ["M6", 132.560, 33.993], ["M6", 141.200, 33.993], ["M6", 149.840, 33.993],
    ["M6", 158.480, 33.993], ["M6", 167.120, 33.993], ["M6", 175.760, 33.993], ["M6", 184.400, 33.993],
    ["M6", 2.960, 44.793], ["M6", 11.600, 44.793], ["M6", 20.240, 44.793], ["M6", 28.880, 44.793],
    ["M6", 37.520, 44.793], ["M6", 46.160, 44.793], ["M6", 54.800, 44.793], ["M6", 63.440, 44.793],
    ["M6", 72.080, 44.793], ["M6", 80.720, 44.793], ["M6", 89.360, 44.793], ["M6", 98.000, 44.793],
    ["M6", 106.640, 44.793], ["M6", 115.280, 44.793], ["M6", 123.920, 44.793], ["M6", 132.560, 44.793],
    ["M6", 141.200, 44.793], ["M6", 149.840, 44.793], ["M6", 158.480, 44.793], ["M6", 167.120, 44.793],
    ["M6", 175.760, 44.793], ["M6", 184.400, 44.793], ["M6", 2.960, 55.593], ["M6", 11.600, 55.593],
    ["M6", 20.240, 55.593], ["M6", 28.880, 55.593], ["M6", 37.520, 55.593], ["M6", 46.160, 55.593],
    ["M6", 54.800, 55.593], ["M6", 63.440, 55.593], ["M6", 72.080, 55.593], ["M6", 80.720, 55.593],
    ["M6", 89.360, 55.593], ["M6", 98.000, 55.593], ["M6", 106.640, 55.593], ["M6", 115.280, 55.593],
    ["M6", 123.920, 55.593], ["M6", 132.560, 55.593], ["M6", 141.200, 55.593], ["M6", 149.840, 55.593],
    ["M6", 158.480, 55.593], ["M6", 167.120, 55.593], ["M6", 175.760, 55.593], ["M6", 184.400, 55.593],
    ["M6", 2.960, 66.393], ["M6", 11.600, 66.393], ["M6", 20.240, 66.393], ["M6", 28.880, 66.393],
    ["M6", 37.520, 66.393], ["M6", 46.160, 66.393], ["M6", 54.800, 66.393], ["M6", 63.440, 66.393],
    ["M6", 72.080, 66.393], ["M6", 80.720, 66.393], ["M6", 89.360, 66.393], ["M6", 98.000, 66.393],
    ["M6", 106.640, 66.393], ["M6", 115.280, 66.393], ["M6", 123.920, 66.393], ["M6", 132.560, 66.393],
    ["M6", 141.200, 66.393], ["M6", 149.840, 66.393], ["M6", 158.480, 66.393], ["M6", 167.120, 66.393],
    ["M6", 175.760, 66.393], ["M6", 184.400, 66.393], ["M6", 2.960, 77.193], ["M6", 11.600, 77.193],
    ["M6", 20.240, 77.193], ["M6", 28.880, 77.193], ["M6", 37.520, 77.193], ["M6", 46.160, 77.193],
    ["M6", 54.800, 77.193], ["M6", 63.440, 77.193], ["M6", 72.080, 77.193], ["M6", 80.720, 77.193],
    ["M6", 89.360, 77.193], ["M6", 98.000, 77.193], ["M6", 106.640, 77.193], ["M6", 115.280, 77.193],
    ["M6", 123.920, 77.193], ["M6", 132.560, 77.193], ["M6", 141.200, 77.193], ["M6", 149.840, 77.193],
    ["M6", 158.480, 77.193], ["M6", 167.120, 77.193], ["M6", 175.760, 77.193], ["M6", 184.400, 77.193],
    ["M6", 2.960, 87.993], ["M6", 11.600, 87.993], ["M6", 20.240, 87.993], ["M6", 28.880, 87.993],
    ["M6", 37.520, 87.993], ["M6", 46.160, 87.993], ["M6", 54.800, 87.993], ["M6", 63.440, 87.993],
    ["M6", 72.080, 87.993], ["M6", 80.720, 87.993], ["M6", 89.360, 87.993], ["M6", 98.000, 87.993],
    ["M6", 106.640, 87.993], ["M6", 115.280, 87.993], ["M6", 123.920, 87.993], ["M6", 132.560, 87.993],
    ["M6", 141.200, 87.993], ["M6", 149.840, 87.993], ["M6", 158.480, 87.993], ["M6", 167.120, 87.993],
    ["M6", 175.760, 87.993], ["M6", 184.400, 87.993], ["M6", 2.960, 98.793], ["M6", 11.600, 98.793],
    ["M6", 20.240, 98.793], ["M6", 28.880, 98.793], ["M6", 37.520, 98.793], ["M6", 46.160, 98.793],
    ["M6", 54.800, 98.793], ["M6", 63.440, 98.793], ["M6", 72.080, 98.793], ["M6", 80.720, 98.793],
    ["M6", 89.360, 98.793], ["M6", 98.000, 98.793], ["M6", 106.640, 98.793], ["M6", 115.280, 98.793],
    ["M6", 123.920, 98.793], ["M6", 132.560, 98.793], ["M6", 141.200, 98.793], ["M6", 149.840, 98.793],
    ["M6", 158.480, 98.793], ["M6", 167.120, 98.793], ["M6", 175.760, 98.793], ["M6", 184.400, 98.793],
    ["M6", 2.960, 109.593], ["M6", 11.600, 109.593], ["M6", 20.240, 109.593], ["M6", 28.880, 109.593],
    ["M6", 37.520, 109.593], ["M6", 46.160, 109.593], ["M6", 54.800, 109.593], ["M6", 63.440, 109.593],
    ["M6", 72.080, 109.593], ["M6", 80.720, 109.593], ["M6", 89.360, 109.593], ["M6", 98.000, 109.593],
    ["M6", 106.640, 109.593], ["M6", 115.280, 109.593], ["M6", 123.920, 109.593], ["M6", 132.560, 109.593],
    ["M6", 141.200, 109.593], ["M6", 149.840, 109.593], ["M6", 158.480, 109.593], ["M6", 167.120, 109.593],
    ["M6", 175.760, 109.593], ["M6", 184.400, 109.593], ["M6", 2.960, 120.393], ["M6", 11.600, 120.393],
    ["M6", 20.240, 120.393], ["M6", 28.880, 120.393], ["M6", 37.520, 120.393], ["M6", 46.160, 120.393],
    ["M6", 54.800, 120.393], ["M6", 63.440, 120.393], ["M6", 72.080, 120.393], ["M6", 80.720, 120.393],
    ["M6", 89.360, 120.393], ["M6", 98.000, 120.393], ["M6", 106.640, 120.393], ["M6", 115.280, 120.393],
    ["M6", 123.920, 120.393], ["M6", 132.560, 120.393], ["M6", 141.200, 120.393], ["M6", 149.840, 120.393],
    ["M6", 158.480, 120.393], ["M6", 167.120, 120.393], ["M6", 175.760, 120.393], ["M6", 184.400, 120.393],
    ["M6", 2.960, 131.193], ["M6", 11.600, 131.193], ["M6", 20.240, 131.193], ["M6", 28.880, 131.193],
    ["M6", 37.520, 131.193], ["M6", 46.160, 131.193], ["M6", 54.800, 131.193], ["M6", 63.440, 131.193],
    ["M6", 72.080, 131.193], ["M6", 80.720, 131.193], ["M6", 89.360, 131.193], ["M6", 98.000, 131.193],
    ["M6", 106.640, 131.193], ["M6", 115.280, 131.193], ["M6", 123.920, 131.193], ["M6", 132.560, 131.193],
    ["M6", 141.200, 131.193], ["M6", 149.840, 131.193], ["M6", 158.480, 131.193], ["M6", 167.120, 131.193],
    ["M6", 175.760, 131.193], ["M6", 184.400, 131.193], ["M6", 2.960, 141.993], ["M6", 11.600, 141.993],
    ["M6", 20.240, 141.993], ["M6", 28.880, 141.993], ["M6", 37.520, 141.993], ["M6", 46.160, 141.993],
    ["M6", 54.800, 141.993], ["M6", 63.440, 141.993], ["M6", 72.080, 141.993], ["M6", 80.720, 141.993],
    ["M6", 89.360, 141.993], ["M6", 98.000, 141.993], ["M6", 106.640, 141.993], ["M6", 115.280, 141.993],
    ["M6", 123.920, 141.993], ["M6", 132.560, 141.993], ["M6", 141.200, 141.993], ["M6", 149.840, 141.993],
    ["M6", 158.480, 141.993], ["M6", 167.120, 141.993], ["M6", 175.760, 141.993], ["M6", 184.400, 141.993],
    ["M6", 2.960, 152.793], ["M6", 11.600, 152.793], ["M6", 20.240, 152.793], ["M6", 28.880, 152.793],
    ["M6", 37.520, 152.793], ["M6", 46.160, 152.793], ["M6", 54.800, 152.793], ["M6", 63.440, 152.793],
    ["M6", 72.080, 152.793], ["M6", 80.720, 152.793], ["M6", 89.360, 152.793], ["M6", 98.000, 152.793],
    ["M6", 106.640, 152.793], ["M6", 115.280, 152.793], ["M6", 123.920, 152.793], ["M6", 132.560, 152.793],
    ["M6", 141.200, 152.793], ["M6", 149.840, 152.793], ["M6", 158.480, 152.793], ["M6", 167.120, 152.793],
    ["M6", 175.760, 152.793], ["M6", 184.400, 152.793], ["M6", 2.960, 163.593], ["M6", 11.600, 163.593],
    ["M6", 20.240, 163.593], ["M6", 28.880, 163.593], ["M6", 37.520, 163.593], ["M6", 46.160, 163.593],
    ["M6", 54.800, 163.593], ["M6", 63.440, 163.593], ["M6", 72.080, 163.593], ["M6", 80.720, 163.593],
    ["M6", 89.360, 163.593], ["M6", 98.000, 163.593], ["M6", 106.640, 163.593], ["M6", 115.280, 163.593],
    ["M6", 123.920, 163.593], ["M6", 132.560, 163.593], ["M6", 141.200, 163.593], ["M6", 149.840, 163.593],
    ["M6", 158.480, 163.593], ["M6", 167.120, 163.593], ["M6", 175.760, 163.593], ["M6", 184.400, 163.593],
]
