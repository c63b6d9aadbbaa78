# ============================================================================
# rebin_feeds.toml : supply feed points of the rebin partition
# ============================================================================

# Where the top's M7 straps cross the M6 straps of u_rebin (N), in the
# partition's own frame.
[power]
sources.VDD = [
    ["M6", 1.872, 1.977], ["M6", 10.512, 1.977], ["M6", 19.152, 1.977], ["M6", 27.792, 1.977],
    ["M6", 36.432, 1.977], ["M6", 45.072, 1.977], ["M6", 53.712, 1.977], ["M6", 62.352, 1.977],
    ["M6", 70.992, 1.977], ["M6", 79.632, 1.977], ["M6", 88.272, 1.977], ["M6", 96.912, 1.977],
    ["M6", 105.552, 1.977], ["M6", 114.192, 1.977], ["M6", 122.832, 1.977], ["M6", 131.472, 1.977],
    ["M6", 140.112, 1.977], ["M6", 1.872, 12.777], ["M6", 10.512, 12.777], ["M6", 19.152, 12.777],
    ["M6", 27.792, 12.777], ["M6", 36.432, 12.777], ["M6", 45.072, 12.777], ["M6", 53.712, 12.777],
    ["M6", 62.352, 12.777], ["M6", 70.992, 12.777], ["M6", 79.632, 12.777], ["M6", 88.272, 12.777],
    ["M6", 96.912, 12.777], ["M6", 105.552, 12.777], ["M6", 114.192, 12.777], ["M6", 122.832, 12.777],
    ["M6", 131.472, 12.777], ["M6", 140.112, 12.777], ["M6", 1.872, 23.577], ["M6", 10.512, 23.577],
    ["M6", 19.152, 23.577], ["M6", 27.792, 23.577], ["M6", 36.432, 23.577], ["M6", 45.072, 23.577],
    ["M6", 53.712, 23.577], ["M6", 62.352, 23.577], ["M6", 70.992, 23.577], ["M6", 79.632, 23.577],
    ["M6", 88.272, 23.577], ["M6", 96.912, 23.577], ["M6", 105.552, 23.577], ["M6", 114.192, 23.577],
    ["M6", 122.832, 23.577], ["M6", 131.472, 23.577], ["M6", 140.112, 23.577], ["M6", 1.872, 34.377],
    ["M6", 10.512, 34.377], ["M6", 19.152, 34.377], ["M6", 27.792, 34.377], ["M6", 36.432, 34.377],
    ["M6", 45.072, 34.377], ["M6", 53.712, 34.377], ["M6", 62.352, 34.377], ["M6", 70.992, 34.377],
    ["M6", 79.632, 34.377], ["M6", 88.272, 34.377], ["M6", 96.912, 34.377], ["M6", 105.552, 34.377],
    ["M6", 114.192, 34.377], ["M6", 122.832, 34.377], ["M6", 131.472, 34.377], ["M6", 140.112, 34.377],
    ["M6", 1.872, 45.177], ["M6", 10.512, 45.177], ["M6", 19.152, 45.177], ["M6", 27.792, 45.177],
    ["M6", 36.432, 45.177], ["M6", 45.072, 45.177], ["M6", 53.712, 45.177], ["M6", 62.352, 45.177],
    ["M6", 70.992, 45.177], ["M6", 79.632, 45.177], ["M6", 88.272, 45.177], ["M6", 96.912, 45.177],
    ["M6", 105.552, 45.177], ["M6", 114.192, 45.177], ["M6", 122.832, 45.177], ["M6", 131.472, 45.177],
    ["M6", 140.112, 45.177], ["M6", 1.872, 55.977], ["M6", 10.512, 55.977], ["M6", 19.152, 55.977],
    ["M6", 27.792, 55.977], ["M6", 36.432, 55.977], ["M6", 45.072, 55.977], ["M6", 53.712, 55.977],
    ["M6", 62.352, 55.977], ["M6", 70.992, 55.977], ["M6", 79.632, 55.977], ["M6", 88.272, 55.977],
    ["M6", 96.912, 55.977], ["M6", 105.552, 55.977], ["M6", 114.192, 55.977], ["M6", 122.832, 55.977],
    ["M6", 131.472, 55.977], ["M6", 140.112, 55.977], ["M6", 1.872, 66.777], ["M6", 10.512, 66.777],
    ["M6", 19.152, 66.777], ["M6", 27.792, 66.777], ["M6", 36.432, 66.777], ["M6", 45.072, 66.777],
    ["M6", 53.712, 66.777], ["M6", 62.352, 66.777], ["M6", 70.992, 66.777], ["M6", 79.632, 66.777],
    ["M6", 88.272, 66.777], ["M6", 96.912, 66.777], ["M6", 105.552, 66.777], ["M6", 114.192, 66.777],
    ["M6", 122.832, 66.777], ["M6", 131.472, 66.777], ["M6", 140.112, 66.777], ["M6", 1.872, 77.577],
    ["M6", 10.512, 77.577], ["M6", 19.152, 77.577], ["M6", 27.792, 77.577], ["M6", 36.432, 77.577],
    ["M6", 45.072, 77.577], ["M6", 53.712, 77.577], ["M6", 62.352, 77.577], ["M6", 70.992, 77.577],
    ["M6", 79.632, 77.577], ["M6", 88.272, 77.577], ["M6", 96.912, 77.577], ["M6", 105.552, 77.577],
    ["M6", 114.192, 77.577], ["M6", 122.832, 77.577], ["M6", 131.472, 77.577], ["M6", 140.112, 77.577],
    ["M6", 1.872, 88.377], ["M6", 10.512, 88.377], ["M6", 19.152, 88.377], ["M6", 27.792, 88.377],
    ["M6", 36.432, 88.377], ["M6", 45.072, 88.377], ["M6", 53.712, 88.377], ["M6", 62.352, 88.377],
    ["M6", 70.992, 88.377], ["M6", 79.632, 88.377], ["M6", 88.272, 88.377], ["M6", 96.912, 88.377],
    ["M6", 105.552, 88.377], ["M6", 114.192, 88.377], ["M6", 122.832, 88.377], ["M6", 131.472, 88.377],
    ["M6", 140.112, 88.377], ["M6", 1.872, 99.177], ["M6", 10.512, 99.177], ["M6", 19.152, 99.177],
    ["M6", 27.792, 99.177], ["M6", 36.432, 99.177], ["M6", 45.072, 99.177], ["M6", 53.712, 99.177],
    ["M6", 62.352, 99.177], ["M6", 70.992, 99.177], ["M6", 79.632, 99.177], ["M6", 88.272, 99.177],
    ["M6", 96.912, 99.177], ["M6", 105.552, 99.177], ["M6", 114.192, 99.177], ["M6", 122.832, 99.177],
    ["M6", 131.472, 99.177], ["M6", 140.112, 99.177], ["M6", 1.872, 109.977], ["M6", 10.512, 109.977],
    ["M6", 19.152, 109.977], ["M6", 27.792, 109.977], ["M6", 36.432, 109.977], ["M6", 45.072, 109.977],
    ["M6", 53.712, 109.977], ["M6", 62.352, 109.977], ["M6", 70.992, 109.977], ["M6", 79.632, 109.977],
    ["M6", 88.272, 109.977], ["M6", 96.912, 109.977], ["M6", 105.552, 109.977], ["M6", 114.192, 109.977],
    ["M6", 122.832, 109.977], ["M6", 131.472, 109.977], ["M6", 140.112, 109.977], ["M6", 1.872, 120.777],
    ["M6", 10.512, 120.777], ["M6", 19.152, 120.777], ["M6", 27.792, 120.777], ["M6", 36.432, 120.777],
    ["M6", 45.072, 120.777], ["M6", 53.712, 120.777], ["M6", 62.352, 120.777], ["M6", 70.992, 120.777],
    ["M6", 79.632, 120.777], ["M6", 88.272, 120.777], ["M6", 96.912, 120.777], ["M6", 105.552, 120.777],
    ["M6", 114.192, 120.777], ["M6", 122.832, 120.777], ["M6", 131.472, 120.777], ["M6", 140.112, 120.777],
    ["M6", 1.872, 131.577], ["M6", 10.512, 131.577], ["M6", 19.152, 131.577], ["M6", 27.792, 131.577],
    ["M6", 36.432, 131.577], ["M6", 45.072, 131.577], ["M6", 53.712, 131.577], ["M6", 62.352, 131.577],
    ["M6", 70.992, 131.577], ["M6", 79.632, 131.577], ["M6", 88.272, 131.577], ["M6", 96.912, 131.577],
    ["M6", 105.552, 131.577], ["M6", 114.192, 131.577], ["M6", 122.832, 131.577], ["M6", 131.472, 131.577],
    ["M6", 140.112, 131.577], ["M6", 1.872, 142.377], ["M6", 10.512, 142.377], ["M6", 19.152, 142.377],
    ["M6", 27.792, 142.377], ["M6", 36.432, 142.377], ["M6", 45.072, 142.377], ["M6", 53.712, 142.377],
    ["M6", 62.352, 142.377], ["M6", 70.992, 142.377], ["M6", 79.632, 142.377], ["M6", 88.272, 142.377],
    ["M6", 96.912, 142.377], ["M6", 105.552, 142.377], ["M6", 114.192, 142.377], ["M6", 122.832, 142.377],
    ["M6", 131.472, 142.377], ["M6", 140.112, 142.377], ["M6", 1.872, 153.177], ["M6", 10.512, 153.177],
    ["M6", 19.152, 153.177], ["M6", 27.792, 153.177], ["M6", 36.432, 153.177], ["M6", 45.072, 153.177],
    ["M6", 53.712, 153.177], ["M6", 62.352, 153.177], ["M6", 70.992, 153.177], ["M6", 79.632, 153.177],
    ["M6", 88.272, 153.177], ["M6", 96.912, 153.177], ["M6", 105.552, 153.177], ["M6", 114.192, 153.177],
    ["M6", 122.832, 153.177], ["M6", 131.472, 153.177], ["M6", 140.112, 153.177], ["M6", 1.872, 163.977],
    ["M6", 10.512, 163.977], ["M6", 19.152, 163.977], ["M6", 27.792, 163.977], ["M6", 36.432, 163.977],
    ["M6", 45.072, 163.977], ["M6", 53.712, 163.977], ["M6", 62.352, 163.977], ["M6", 70.992, 163.977],
    ["M6", 79.632, 163.977], ["M6", 88.272, 163.977], ["M6", 96.912, 163.977], ["M6", 105.552, 163.977],
    ["M6", 114.192, 163.977], ["M6", 122.832, 163.977], ["M6", 131.472, 163.977], ["M6", 140.112, 163.977],
    ["M6", 1.872, 174.777], ["M6", 10.512, 174.777], ["M6", 19.152, 174.777], ["M6", 27.792, 174.777],
    ["M6", 36.432, 174.777], ["M6", 45.072, 174.777], ["M6", 53.712, 174.777], ["M6", 62.352, 174.777],
    ["M6", 70.992, 174.777], ["M6", 79.632, 174.777], ["M6", 88.272, 174.777], ["M6", 96.912, 174.777],
    ["M6", 105.552, 174.777], ["M6", 114.192, 174.777], ["M6", 122.832, 174.777], ["M6", 131.472, 174.777],
    ["M6", 140.112, 174.777], ["M6", 1.872, 185.577], ["M6", 10.512, 185.577], ["M6", 19.152, 185.577],
    ["M6", 27.792, 185.577], ["M6", 36.432, 185.577], ["M6", 45.072, 185.577], ["M6", 53.712, 185.577],
    ["M6", 62.352, 185.577], ["M6", 70.992, 185.577], ["M6", 79.632, 185.577], ["M6", 88.272, 185.577],
    ["M6", 96.912, 185.577], ["M6", 105.552, 185.577], ["M6", 114.192, 185.577], ["M6", 122.832, 185.577],
    ["M6", 131.472, 185.577], ["M6", 140.112, 185.577], ["M6", 1.872, 196.377], ["M6", 10.512, 196.377],
    ["M6", 19.152, 196.377], ["M6", 27.792, 196.377], ["M6", 36.432, 196.377], ["M6", 45.072, 196.377],
    ["M6", 53.712, 196.377], ["M6", 62.352, 196.377], ["M6", 70.992, 196.377], ["M6", 79.632, 196.377],
    ["M6", 88.272, 196.377], ["M6", 96.912, 196.377], ["M6", 105.552, 196.377], ["M6", 114.192, 196.377],
    ["M6", 122.832, 196.377], ["M6", 131.472, 196.377], ["M6", 140.112, 196.377], ["M6", 1.872, 207.177],
    ["M6", 10.512, 207.177], ["M6", 19.152, 207.177], ["M6", 27.792, 207.177], ["M6", 36.432, 207.177],
    ["M6", 45.072, 207.177], ["M6", 53.712, 207.177], ["M6", 62.352, 207.177], ["M6", 70.992, 207.177],
    ["M6", 79.632, 207.177], ["M6", 88.272, 207.177], ["M6", 96.912, 207.177], ["M6", 105.552, 207.177],
    ["M6", 114.192, 207.177], ["M6", 122.832, 207.177], ["M6", 131.472, 207.177], ["M6", 140.112, 207.177],
    ["M6", 1.872, 217.977], ["M6", 10.512, 217.977], ["M6", 19.152, 217.977], ["M6", 27.792, 217.977],
    ["M6", 36.432, 217.977], ["M6", 45.072, 217.977], ["M6", 53.712, 217.977], ["M6", 62.352, 217.977],
    ["M6", 70.992, 217.977], ["M6", 79.632, 217.977], ["M6", 88.272, 217.977], ["M6", 96.912, 217.977],
    ["M6", 105.552, 217.977], ["M6", 114.192, 217.977], ["M6", 122.832, 217.977], ["M6", 131.472, 217.977],
    ["M6", 140.112, 217.977], ["M6", 1.872, 228.777], ["M6", 10.512, 228.777], ["M6", 19.152, 228.777],
    ["M6", 27.792, 228.777], ["M6", 36.432, 228.777], ["M6", 45.072, 228.777], ["M6", 53.712, 228.777],
    ["M6", 62.352, 228.777], ["M6", 70.992, 228.777], ["M6", 79.632, 228.777], ["M6", 88.272, 228.777],
    ["M6", 96.912, 228.777], ["M6", 105.552, 228.777], ["M6", 114.192, 228.777], ["M6", 122.832, 228.777],
    ["M6", 131.472, 228.777], ["M6", 140.112, 228.777], ["M6", 1.872, 239.577], ["M6", 10.512, 239.577],
    ["M6", 19.152, 239.577], ["M6", 27.792, 239.577], ["M6", 36.432, 239.577], ["M6", 45.072, 239.577],
    ["M6", 53.712, 239.577], ["M6", 62.352, 239.577], ["M6", 70.992, 239.577], ["M6", 79.632, 239.577],
    ["M6", 88.272, 239.577], ["M6", 96.912, 239.577], ["M6", 105.552, 239.577], ["M6", 114.192, 239.577],
    ["M6", 122.832, 239.577], ["M6", 131.472, 239.577], ["M6", 140.112, 239.577], ["M6", 1.872, 250.377],
    ["M6", 10.512, 250.377], ["M6", 19.152, 250.377], ["M6", 27.792, 250.377], ["M6", 36.432, 250.377],
    ["M6", 45.072, 250.377], ["M6", 53.712, 250.377], ["M6", 62.352, 250.377], ["M6", 70.992, 250.377],
    ["M6", 79.632, 250.377], ["M6", 88.272, 250.377], ["M6", 96.912, 250.377], ["M6", 105.552, 250.377],
    ["M6", 114.192, 250.377], ["M6", 122.832, 250.377], ["M6", 131.472, 250.377], ["M6", 140.112, 250.377],
    ["M6", 1.872, 261.177], ["M6", 10.512, 261.177], ["M6", 19.152, 261.177], ["M6", 27.792, 261.177],
    ["M6", 36.432, 261.177], ["M6", 45.072, 261.177], ["M6", 53.712, 261.177], ["M6", 62.352, 261.177],
    ["M6", 70.992, 261.177], ["M6", 79.632, 261.177], ["M6", 88.272, 261.177], ["M6", 96.912, 261.177],
    ["M6", 105.552, 261.177], ["M6", 114.192, 261.177], ["M6", 122.832, 261.177], ["M6", 131.472, 261.177],
    ["M6", 140.112, 261.177], ["M6", 1.872, 271.977], ["M6", 10.512, 271.977], ["M6", 19.152, 271.977],
    ["M6", 27.792, 271.977], ["M6", 36.432, 271.977], ["M6", 45.072, 271.977], ["M6", 53.712, 271.977],
    ["M6", 62.352, 271.977], ["M6", 70.992, 271.977], ["M6", 79.632, 271.977], ["M6", 88.272, 271.977],
    ["M6", 96.912, 271.977], ["M6", 105.552, 271.977], ["M6", 114.192, 271.977], ["M6", 122.832, 271.977],
    ["M6", 131.472, 271.977], ["M6", 140.112, 271.977], ["M6", 1.872, 282.777], ["M6", 10.512, 282.777],
    ["M6", 19.152, 282.777], ["M6", 27.792, 282.777], ["M6", 36.432, 282.777], ["M6", 45.072, 282.777],
    ["M6", 53.712, 282.777], ["M6", 62.352, 282.777], ["M6", 70.992, 282.777], ["M6", 79.632, 282.777],
    ["M6", 88.272, 282.777], ["M6", 96.912, 282.777], ["M6", 105.552, 282.777], ["M6", 114.192, 282.777],
    ["M6", 122.832, 282.777], ["M6", 131.472, 282.777], ["M6", 140.112, 282.777], ["M6", 1.872, 293.577],
    ["M6", 10.512, 293.577], ["M6", 19.152, 293.577], ["M6", 27.792, 293.577], ["M6", 36.432, 293.577],
    ["M6", 45.072, 293.577], ["M6", 53.712, 293.577], ["M6", 62.352, 293.577], ["M6", 70.992, 293.577],
    ["M6", 79.632, 293.577], ["M6", 88.272, 293.577], ["M6", 96.912, 293.577], ["M6", 105.552, 293.577],
    ["M6", 114.192, 293.577], ["M6", 122.832, 293.577], ["M6", 131.472, 293.577], ["M6", 140.112, 293.577],
    ["M6", 1.872, 304.377], ["M6", 10.512, 304.377], ["M6", 19.152, 304.377], ["M6", 27.792, 304.377],
    ["M6", 36.432, 304.377], ["M6", 45.072, 304.377], ["M6", 53.712, 304.377], ["M6", 62.352, 304.377],
    ["M6", 70.992, 304.377], ["M6", 79.632, 304.377], ["M6", 88.272, 304.377], ["M6", 96.912, 304.377],
    ["M6", 105.552, 304.377], ["M6", 114.192, 304.377], ["M6", 122.832, 304.377], ["M6", 131.472, 304.377],
    ["M6", 140.112, 304.377], ["M6", 1.872, 315.177], ["M6", 10.512, 315.177], ["M6", 19.152, 315.177],
    ["M6", 27.792, 315.177], ["M6", 36.432, 315.177], ["M6", 45.072, 315.177], ["M6", 53.712, 315.177],
    ["M6", 62.352, 315.177], ["M6", 70.992, 315.177], ["M6", 79.632, 315.177], ["M6", 88.272, 315.177],
    ["M6", 96.912, 315.177], ["M6", 105.552, 315.177], ["M6", 114.192, 315.177], ["M6", 122.832, 315.177],
    ["M6", 131.472, 315.177], ["M6", 140.112, 315.177], ["M6", 1.872, 325.977], ["M6", 10.512, 325.977],
    ["M6", 19.152, 325.977], ["M6", 27.792, 325.977], ["M6", 36.432, 325.977], ["M6", 45.072, 325.977],
    ["M6", 53.712, 325.977], ["M6", 62.352, 325.977], ["M6", 70.992, 325.977], ["M6", 79.632, 325.977],
    ["M6", 88.272, 325.977], ["M6", 96.912, 325.977], ["M6", 105.552, 325.977], ["M6", 114.192, 325.977],
    ["M6", 122.832, 325.977], ["M6", 131.472, 325.977], ["M6", 140.112, 325.977], ["M6", 1.872, 336.777],
    ["M6", 10.512, 336.777], ["M6", 19.152, 336.777], ["M6", 27.792, 336.777], ["M6", 36.432, 336.777],
    ["M6", 45.072, 336.777], ["M6", 53.712, 336.777], ["M6", 62.352, 336.777], ["M6", 70.992, 336.777],
    ["M6", 79.632, 336.777], ["M6", 88.272, 336.777], ["M6", 96.912, 336.777], ["M6", 105.552, 336.777],
    ["M6", 114.192, 336.777], ["M6", 122.832, 336.777], ["M6", 131.472, 336.777], ["M6", 140.112, 336.777],
    ["M6", 1.872, 347.577], ["M6", 10.512, 347.577], ["M6", 19.152, 347.577], ["M6", 27.792, 347.577],
    ["M6", 36.432, 347.577], ["M6", 45.072, 347.577], ["M6", 53.712, 347.577], ["M6", 62.352, 347.577],
    ["M6", 70.992, 347.577], ["M6", 79.632, 347.577], ["M6", 88.272, 347.577], ["M6", 96.912, 347.577],
    ["M6", 105.552, 347.577], ["M6", 114.192, 347.577], ["M6", 122.832, 347.577], ["M6", 131.472, 347.577],
    ["M6", 140.112, 347.577],
]
sources.VSS = [
    ["M6", 6.224, 1.593], ["M6", 14.864, 1.593], ["M6", 23.504, 1.593], ["M6", 32.144, 1.593],
    ["M6", 40.784, 1.593], ["M6", 49.424, 1.593], ["M6", 58.064, 1.593], ["M6", 66.704, 1.593],
    ["M6", 75.344, 1.593], ["M6", 83.984, 1.593], ["M6", 92.624, 1.593], ["M6", 101.264, 1.593],
    ["M6", 109.904, 1.593], ["M6", 118.544, 1.593], ["M6", 127.184, 1.593], ["M6", 135.824, 1.593],
    ["M6", 6.224, 12.393], ["M6", 14.864, 12.393], ["M6", 23.504, 12.393], ["M6", 32.144, 12.393],
    ["M6", 40.784, 12.393], ["M6", 49.424, 12.393], ["M6", 58.064, 12.393], ["M6", 66.704, 12.393],
    ["M6", 75.344, 12.393], ["M6", 83.984, 12.393], ["M6", 92.624, 12.393], ["M6", 101.264, 12.393],
    ["M6", 109.904, 12.393], ["M6", 118.544, 12.393], ["M6", 127.184, 12.393], ["M6", 135.824, 12.393],
    ["M6", 6.224, 23.193], ["M6", 14.864, 23.193], ["M6", 23.504, 23.193], ["M6", 32.144, 23.193],
    ["M6", 40.784, 23.193], ["M6", 49.424, 23.193], ["M6", 58.064, 23.193], ["M6", 66.704, 23.193],
    ["M6", 75.344, 23.193], ["M6", 83.984, 23.193], ["M6", 92.624, 23.193], ["M6", 101.264, 23.193],
    ["M6", 109.904, 23.193], ["M6", 118.544, 23.193], ["M6", 127.184, 23.193], ["M6", 135.824, 23.193],
    ["M6", 6.224, 33.993], ["M6", 14.864, 33.993], ["M6", 23.504, 33.993], ["M6", 32.144, 33.993],
    ["M6", 40.784, 33.993], ["M6", 49.424, 33.993], ["M6", 58.064, 33.993], ["M6", 66.704, 33.993],
    ["M6", 75.344, 33.993], ["M6", 83.984, 33.993], ["M6", 92.624, 33.993], ["M6", 101.264, 33.993],
    ["M6", 109.904, 33.993], ["M6", 118.544, 33.993], ["M6", 127.184, 33.993], ["M6", 135.824, 33.993],
    ["M6", 6.224, 44.793], ["M6", 14.864, 44.793], ["M6", 23.504, 44.793], ["M6", 32.144, 44.793],
    ["M6", 40.784, 44.793], ["M6", 49.424, 44.793], ["M6", 58.064, 44.793], ["M6", 66.704, 44.793],
    ["M6", 75.344, 44.793], ["M6", 83.984, 44.793], ["M6", 92.624, 44.793], ["M6", 101.264, 44.793],
    ["M6", 109.904, 44.793], ["M6", 118.544, 44.793], ["M6", 127.184, 44.793], ["M6", 135.824, 44.793],
    ["M6", 6.224, 55.593], ["M6", 14.864, 55.593], ["M6", 23.504, 55.593], ["M6", 32.144, 55.593],
    ["M6", 40.784, 55.593], ["M6", 49.424, 55.593], ["M6", 58.064, 55.593], ["M6", 66.704, 55.593],
    ["M6", 75.344, 55.593], ["M6", 83.984, 55.593], ["M6", 92.624, 55.593], ["M6", 101.264, 55.593],
    ["M6", 109.904, 55.593], ["M6", 118.544, 55.593], ["M6", 127.184, 55.593], ["M6", 135.824, 55.593],
    ["M6", 6.224, 66.393], ["M6", 14.864, 66.393], ["M6", 23.504, 66.393], ["M6", 32.144, 66.393],
    ["M6", 40.784, 66.393], ["M6", 49.424, 66.393], ["M6", 58.064, 66.393], ["M6", 66.704, 66.393],
    ["M6", 75.344, 66.393], ["M6", 83.984, 66.393], ["M6", 92.624, 66.393], ["M6", 101.264, 66.393],
    ["M6", 109.904, 66.393], ["M6", 118.544, 66.393], ["M6", 127.184, 66.393], ["M6", 135.824, 66.393],
    ["M6", 6.224, 77.193], ["M6", 14.864, 77.193], ["M6", 23.504, 77.193], ["M6", 32.144, 77.193],
    ["M6", 40.784, 77.193], ["M6", 49.424, 77.193], ["M6", 58.064, 77.193], ["M6", 66.704, 77.193],
    ["M6", 75.344, 77.193], ["M6", 83.984, 77.193], ["M6", 92.624, 77.193], ["M6", 101.264, 77.193],
    ["M6", 109.904, 77.193], ["M6", 118.544, 77.193], ["M6", 127.184, 77.193], ["M6", 135.824, 77.193],
    ["M6", 6.224, 87.993], ["M6", 14.864, 87.993], ["M6", 23.504, 87.993], ["M6", 32.144, 87.993],
    ["M6", 40.784, 87.993], ["M6", 49.424, 87.993], ["M6", 58.064, 87.993], ["M6", 66.704, 87.993],
    ["M6", 75.344, 87.993], ["M6", 83.984, 87.993], ["M6", 92.624, 87.993], ["M6", 101.264, 87.993],
    ["M6", 109.904, 87.993], ["M6", 118.544, 87.993], ["M6", 127.184, 87.993], ["M6", 135.824, 87.993],
    ["M6", 6.224, 98.793], ["M6", 14.864, 98.793], ["M6", 23.504, 98.793], ["M6", 32.144, 98.793],
    ["M6", 40.784, 98.793], ["M6", 49.424, 98.793], ["M6", 58.064, 98.793], ["M6", 66.704, 98.793],
    ["M6", 75.344, 98.793], ["M6", 83.984, 98.793], ["M6", 92.624, 98.793], ["M6", 101.264, 98.793],
    ["M6", 109.904, 98.793], ["M6", 118.544, 98.793], ["M6", 127.184, 98.793], ["M6", 135.824, 98.793],
    ["M6", 6.224, 109.593], ["M6", 14.864, 109.593], ["M6", 23.504, 109.593], ["M6", 32.144, 109.593],
    ["M6", 40.784, 109.593], ["M6", 49.424, 109.593], ["M6", 58.064, 109.593], ["M6", 66.704, 109.593],
    ["M6", 75.344, 109.593], ["M6", 83.984, 109.593], ["M6", 92.624, 109.593], ["M6", 101.264, 109.593],
    ["M6", 109.904, 109.593], ["M6", 118.544, 109.593], ["M6", 127.184, 109.593], ["M6", 135.824, 109.593],
    ["M6", 6.224, 120.393], ["M6", 14.864, 120.393], ["M6", 23.504, 120.393], ["M6", 32.144, 120.393],
    ["M6", 40.784, 120.393], ["M6", 49.424, 120.393], ["M6", 58.064, 120.393], ["M6", 66.704, 120.393],
    ["M6", 75.344, 120.393], ["M6", 83.984, 120.393], ["M6", 92.624, 120.393], ["M6", 101.264, 120.393],
    ["M6", 109.904, 120.393], ["M6", 118.544, 120.393], ["M6", 127.184, 120.393], ["M6", 135.824, 120.393],
    ["M6", 6.224, 131.193], ["M6", 14.864, 131.193], ["M6", 23.504, 131.193], ["M6", 32.144, 131.193],
    ["M6", 40.784, 131.193], ["M6", 49.424, 131.193], ["M6", 58.064, 131.193], ["M6", 66.704, 131.193],
    ["M6", 75.344, 131.193], ["M6", 83.984, 131.193], ["M6", 92.624, 131.193], ["M6", 101.264, 131.193],
    ["M6", 109.904, 131.193], ["M6", 118.544, 131.193], ["M6", 127.184, 131.193], ["M6", 135.824, 131.193],
    ["M6", 6.224, 141.993], ["M6", 14.864, 141.993], ["M6", 23.504, 141.993], ["M6", 32.144, 141.993],
    ["M6", 40.784, 141.993], ["M6", 49.424, 141.993], ["M6", 58.064, 141.993], ["M6", 66.704, 141.993],
    ["M6", 75.344, 141.993], ["M6", 83.984, 141.993], ["M6", 92.624, 141.993], ["M6", 101.264, 141.993],
    ["M6", 109.904, 141.993], ["M6", 118.544, 141.993], ["M6", 127.184, 141.993], ["M6", 135.824, 141.993],
    ["M6", 6.224, 152.793], ["M6", 14.864, 152.793], ["M6", 23.504, 152.793], ["M6", 32.144, 152.793],
    ["M6", 40.784, 152.793], ["M6", 49.424, 152.793], ["M6", 58.064, 152.793], ["M6", 66.704, 152.793],
    ["M6", 75.344, 152.793], ["M6", 83.984, 152.793], ["M6", 92.624, 152.793], ["M6", 101.264, 152.793],
    ["M6", 109.904, 152.793], ["M6", 118.544, 152.793], ["M6", 127.184, 152.793], ["M6", 135.824, 152.793],
    ["M6", 6.224, 163.593], ["M6", 14.864, 163.593], ["M6", 23.504, 163.593], ["M6", 32.144, 163.593],
    ["M6", 40.784, 163.593], ["M6", 49.424, 163.593], ["M6", 58.064, 163.593], ["M6", 66.704, 163.593],
    ["M6", 75.344, 163.593], ["M6", 83.984, 163.593], ["M6", 92.624, 163.593], ["M6", 101.264, 163.593],
    ["M6", 109.904, 163.593], ["M6", 118.544, 163.593], ["M6", 127.184, 163.593], ["M6", 135.824, 163.593],
    ["M6", 6.224, 174.393], ["M6", 14.864, 174.393], ["M6", 23.504, 174.393], ["M6", 32.144, 174.393],
    ["M6", 40.784, 174.393], ["M6", 49.424, 174.393], ["M6", 58.064, 174.393], ["M6", 66.704, 174.393],
    ["M6", 75.344, 174.393], ["M6", 83.984, 174.393], ["M6", 92.624, 174.393], ["M6", 101.264, 174.393],
    ["M6", 109.904, 174.393], ["M6", 118.544, 174.393], ["M6", 127.184, 174.393], ["M6", 135.824, 174.393],
    ["M6", 6.224, 185.193], ["M6", 14.864, 185.193], ["M6", 23.504, 185.193], ["M6", 32.144, 185.193],
    ["M6", 40.784, 185.193], ["M6", 49.424, 185.193], ["M6", 58.064, 185.193], ["M6", 66.704, 185.193],
    ["M6", 75.344, 185.193], ["M6", 83.984, 185.193], ["M6", 92.624, 185.193], ["M6", 101.264, 185.193],
    ["M6", 109.904, 185.193], ["M6", 118.544, 185.193], ["M6", 127.184, 185.193], ["M6", 135.824, 185.193],
    ["M6", 6.224, 195.993], ["M6", 14.864, 195.993], ["M6", 23.504, 195.993], ["M6", 32.144, 195.993],
    ["M6", 40.784, 195.993], ["M6", 49.424, 195.993], ["M6", 58.064, 195.993], ["M6", 66.704, 195.993],
    ["M6", 75.344, 195.993], ["M6", 83.984, 195.993], ["M6", 92.624, 195.993], ["M6", 101.264, 195.993],
    ["M6", 109.904, 195.993], ["M6", 118.544, 195.993], ["M6", 127.184, 195.993], ["M6", 135.824, 195.993],
    ["M6", 6.224, 206.793], ["M6", 14.864, 206.793], ["M6", 23.504, 206.793], ["M6", 32.144, 206.793],
    ["M6", 40.784, 206.793], ["M6", 49.424, 206.793], ["M6", 58.064, 206.793], ["M6", 66.704, 206.793],
    ["M6", 75.344, 206.793], ["M6", 83.984, 206.793], ["M6", 92.624, 206.793], ["M6", 101.264, 206.793],
    ["M6", 109.904, 206.793], ["M6", 118.544, 206.793], ["M6", 127.184, 206.793], ["M6", 135.824, 206.793],
    ["M6", 6.224, 217.593], ["M6", 14.864, 217.593], ["M6", 23.504, 217.593], ["M6", 32.144, 217.593],
    ["M6", 40.784, 217.593], ["M6", 49.424, 217.593], ["M6", 58.064, 217.593], ["M6", 66.704, 217.593],
    ["M6", 75.344, 217.593], ["M6", 83.984, 217.593], ["M6", 92.624, 217.593], ["M6", 101.264, 217.593],
    ["M6", 109.904, 217.593], ["M6", 118.544, 217.593], ["M6", 127.184, 217.593], ["M6", 135.824, 217.593],
    ["M6", 6.224, 228.393], ["M6", 14.864, 228.393], ["M6", 23.504, 228.393], ["M6", 32.144, 228.393],
    ["M6", 40.784, 228.393], ["M6", 49.424, 228.393], ["M6", 58.064, 228.393], ["M6", 66.704, 228.393],
    ["M6", 75.344, 228.393], ["M6", 83.984, 228.393], ["M6", 92.624, 228.393], ["M6", 101.264, 228.393],
    ["M6", 109.904, 228.393], ["M6", 118.544, 228.393], ["M6", 127.184, 228.393], ["M6", 135.824, 228.393],
    ["M6", 6.224, 239.193], ["M6", 14.864, 239.193], ["M6", 23.504, 239.193], ["M6", 32.144, 239.193],
    ["M6", 40.784, 239.193], ["M6", 49.424, 239.193], ["M6", 58.064, 239.193], ["M6", 66.704, 239.193],
    ["M6", 75.344, 239.193], ["M6", 83.984, 239.193], ["M6", 92.624, 239.193], ["M6", 101.264, 239.193],
    ["M6", 109.904, 239.193], ["M6", 118.544, 239.193], ["M6", 127.184, 239.193], ["M6", 135.824, 239.193],
    ["M6", 6.224, 249.993], ["M6", 14.864, 249.993], ["M6", 23.504, 249.993], ["M6", 32.144, 249.993],
    ["M6", 40.784, 249.993], ["M6", 49.424, 249.993], ["M6", 58.064, 249.993], ["M6", 66.704, 249.993],
    ["M6", 75.344, 249.993], ["M6", 83.984, 249.993], ["M6", 92.624, 249.993], ["M6", 101.264, 249.993],
    ["M6", 109.904, 249.993], ["M6", 118.544, 249.993], ["M6", 127.184, 249.993], ["M6", 135.824, 249.993],
    ["M6", 6.224, 260.793], ["M6", 14.864, 260.793], ["M6", 23.504, 260.793], ["M6", 32.144, 260.793],
    ["M6", 40.784, 260.793], ["M6", 49.424, 260.793], ["M6", 58.064, 260.793], ["M6", 66.704, 260.793],
    ["M6", 75.344, 260.793], ["M6", 83.984, 260.793], ["M6", 92.624, 260.793], ["M6", 101.264, 260.793],
    ["M6", 109.904, 260.793], ["M6", 118.544, 260.793], ["M6", 127.184, 260.793], ["M6", 135.824, 260.793],
    ["M6", 6.224, 271.593], ["M6", 14.864, 271.593], ["M6", 23.504, 271.593], ["M6", 32.144, 271.593],
    ["M6", 40.784, 271.593], ["M6", 49.424, 271.593], ["M6", 58.064, 271.593], ["M6", 66.704, 271.593],
    ["M6", 75.344, 271.593], ["M6", 83.984, 271.593], ["M6", 92.624, 271.593], ["M6", 101.264, 271.593],
    ["M6", 109.904, 271.593], ["M6", 118.544, 271.593], ["M6", 127.184, 271.593], ["M6", 135.824, 271.593],
    ["M6", 6.224, 282.393], ["M6", 14.864, 282.393], ["M6", 23.504, 282.393], ["M6", 32.144, 282.393],
    ["M6", 40.784, 282.393], ["M6", 49.424, 282.393], ["M6", 58.064, 282.393], ["M6", 66.704, 282.393],
    ["M6", 75.344, 282.393], ["M6", 83.984, 282.393], ["M6", 92.624, 282.393], ["M6", 101.264, 282.393],
    ["M6", 109.904, 282.393], ["M6", 118.544, 282.393], ["M6", 127.184, 282.393], ["M6", 135.824, 282.393],
    ["M6", 6.224, 293.193], ["M6", 14.864, 293.193], ["M6", 23.504, 293.193], ["M6", 32.144, 293.193],
    ["M6", 40.784, 293.193], ["M6", 49.424, 293.193], ["M6", 58.064, 293.193], ["M6", 66.704, 293.193],
    ["M6", 75.344, 293.193], ["M6", 83.984, 293.193], ["M6", 92.624, 293.193], ["M6", 101.264, 293.193],
    ["M6", 109.904, 293.193], ["M6", 118.544, 293.193], ["M6", 127.184, 293.193], ["M6", 135.824, 293.193],
    ["M6", 6.224, 303.993], ["M6", 14.864, 303.993], ["M6", 23.504, 303.993], ["M6", 32.144, 303.993],
    ["M6", 40.784, 303.993], ["M6", 49.424, 303.993], ["M6", 58.064, 303.993], ["M6", 66.704, 303.993],
    ["M6", 75.344, 303.993], ["M6", 83.984, 303.993], ["M6", 92.624, 303.993], ["M6", 101.264, 303.993],
    ["M6", 109.904, 303.993], ["M6", 118.544, 303.993], ["M6", 127.184, 303.993], ["M6", 135.824, 303.993],
    ["M6", 6.224, 314.793], ["M6", 14.864, 314.793], ["M6", 23.504, 314.793], ["M6", 32.144, 314.793],
    ["M6", 40.784, 314.793], ["M6", 49.424, 314.793], ["M6", 58.064, 314.793], ["M6", 66.704, 314.793],
    ["M6", 75.344, 314.793], ["M6", 83.984, 314.793], ["M6", 92.624, 314.793], ["M6", 101.264, 314.793],
    ["M6", 109.904, 314.793], ["M6", 118.544, 314.793], ["M6", 127.184, 314.793], ["M6", 135.824, 314.793],
    ["M6", 6.224, 325.593], ["M6", 14.864, 325.593], ["M6", 23.504, 325.593], ["M6", 32.144, 325.593],
    ["M6", 40.784, 325.593], ["M6", 49.424, 325.593], ["M6", 58.064, 325.593], ["M6", 66.704, 325.593],
    ["M6", 75.344, 325.593], ["M6", 83.984, 325.593], ["M6", 92.624, 325.593], ["M6", 101.264, 325.593],
    ["M6", 109.904, 325.593], ["M6", 118.544, 325.593], ["M6", 127.184, 325.593], ["M6", 135.824, 325.593],
    ["M6", 6.224, 336.393], ["M6", 14.864, 336.393], ["M6", 23.504, 336.393], ["M6", 32.144, 336.393],
    ["M6", 40.784, 336.393], ["M6", 49.424, 336.393], ["M6", 58.064, 336.393], ["M6", 66.704, 336.393],
    ["M6", 75.344, 336.393], ["M6", 83.984, 336.393], ["M6", 92.624, 336.393], ["M6", 101.264, 336.393],
    ["M6", 109.904, 336.393], ["M6", 118.544, 336.393], ["M6", 127.184, 336.393], ["M6", 135.824, 336.393],
    ["M6", 6.224, 347.193], ["M6", 14.864, 347.193], ["M6", 23.504, 347.193], ["M6", 32.144, 347.193],
    ["M6", 40.784, 347.193], ["M6", 49.424, 347.193], ["M6", 58.064, 347.193], ["M6", 66.704, 347.193],
    ["M6", 75.344, 347.193], ["M6", 83.984, 347.193], ["M6", 92.624, 347.193], ["M6", 101.264, 347.193],
    ["M6", 109.904, 347.193], ["M6", 118.544, 347.193], ["M6", 127.184, 347.193], ["M6", 135.824, 347.193],
]
