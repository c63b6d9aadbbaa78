# ============================================================================
# row_filter_feeds.toml : top grid feed points at the chip's M8 straps
# ============================================================================

# 40 um apart along every M7 strap, VDD and VSS a half pitch apart
[power]
sources.VDD = [["M7", 8.592, 10.0], ["M7", 8.592, 50.0], ["M7", 8.592, 90.0], ["M7", 8.592, 130.0], ["M7", 8.592, 170.0], ["M7", 8.592, 210.0], ["M7", 8.592, 250.0], ["M7", 8.592, 290.0], ["M7", 8.592, 330.0], ["M7", 8.592, 370.0], ["M7", 17.232, 10.0], ["M7", 17.232, 50.0], ["M7", 17.232, 90.0], ["M7", 17.232, 130.0], ["M7", 17.232, 170.0], ["M7", 17.232, 210.0], ["M7", 17.232, 250.0], ["M7", 17.232, 290.0], ["M7", 17.232, 330.0], ["M7", 17.232, 370.0], ["M7", 25.872, 10.0], ["M7", 25.872, 50.0], ["M7", 25.872, 90.0], ["M7", 25.872, 130.0], ["M7", 25.872, 170.0], ["M7", 25.872, 210.0], ["M7", 25.872, 250.0], ["M7", 25.872, 290.0], ["M7", 25.872, 330.0], ["M7", 25.872, 370.0], ["M7", 34.512, 10.0], ["M7", 34.512, 50.0], ["M7", 34.512, 90.0], ["M7", 34.512, 130.0], ["M7", 34.512, 170.0], ["M7", 34.512, 210.0], ["M7", 34.512, 250.0], ["M7", 34.512, 290.0], ["M7", 34.512, 330.0], ["M7", 34.512, 370.0], ["M7", 43.152, 10.0], ["M7", 43.152, 50.0], ["M7", 43.152, 90.0], ["M7", 43.152, 130.0], ["M7", 43.152, 170.0], ["M7", 43.152, 210.0], ["M7", 43.152, 250.0], ["M7", 43.152, 290.0], ["M7", 43.152, 330.0], ["M7", 43.152, 370.0], ["M7", 51.792, 10.0], ["M7", 51.792, 50.0], ["M7", 51.792, 90.0], ["M7", 51.792, 130.0], ["M7", 51.792, 170.0], ["M7", 51.792, 210.0], ["M7", 51.792, 250.0], ["M7", 51.792, 290.0], ["M7", 51.792, 330.0], ["M7", 51.792, 370.0], ["M7", 60.432, 10.0], ["M7", 60.432, 50.0], ["M7", 60.432, 90.0], ["M7", 60.432, 130.0], ["M7", 60.432, 170.0], ["M7", 60.432, 210.0], ["M7", 60.432, 250.0], ["M7", 60.432, 290.0], ["M7", 60.432, 330.0], ["M7", 60.432, 370.0], ["M7", 69.072, 10.0], ["M7", 69.072, 50.0], ["M7", 69.072, 90.0], ["M7", 69.072, 130.0], ["M7", 69.072, 170.0], ["M7", 69.072, 210.0], ["M7", 69.072, 250.0], ["M7", 69.072, 290.0], ["M7", 69.072, 330.0], ["M7", 69.072, 370.0], ["M7", 77.712, 10.0], ["M7", 77.712, 50.0], ["M7", 77.712, 90.0], ["M7", 77.712, 130.0], ["M7", 77.712, 170.0], ["M7", 77.712, 210.0], ["M7", 77.712, 250.0], ["M7", 77.712, 290.0], ["M7", 77.712, 330.0], ["M7", 77.712, 370.0], ["M7", 86.352, 10.0], ["M7", 86.352, 50.0], ["M7", 86.352, 90.0], ["M7", 86.352, 130.0], ["M7", 86.352, 170.0], ["M7", 86.352, 210.0], ["M7", 86.352, 250.0], ["M7", 86.352, 290.0], ["M7", 86.352, 330.0], ["M7", 86.352, 370.0], ["M7", 94.992, 10.0], ["M7", 94.992, 50.0], ["M7", 94.992, 90.0], ["M7", 94.992, 130.0], ["M7", 94.992, 170.0], ["M7", 94.992, 210.0], ["M7", 94.992, 250.0], ["M7", 94.992, 290.0], ["M7", 94.992, 330.0], ["M7", 94.992, 370.0], ["M7", 103.632, 10.0], ["M7", 103.632, 50.0], ["M7", 103.632, 90.0], ["M7", 103.632, 130.0], ["M7", 103.632, 170.0], ["M7", 103.632, 210.0], ["M7", 103.632, 250.0], ["M7", 103.632, 290.0], ["M7", 103.632, 330.0], ["M7", 103.632, 370.0], ["M7", 112.272, 10.0], ["M7", 112.272, 50.0], ["M7", 112.272, 90.0], ["M7", 112.272, 130.0], ["M7", 112.272, 170.0], ["M7", 112.272, 210.0], ["M7", 112.272, 250.0], ["M7", 112.272, 290.0], ["M7", 112.272, 330.0], ["M7", 112.272, 370.0], ["M7", 120.912, 10.0], ["M7", 120.912, 50.0], ["M7", 120.912, 90.0], ["M7", 120.912, 130.0], ["M7", 120.912, 170.0], ["M7", 120.912, 210.0], ["M7", 120.912, 250.0], ["M7", 120.912, 290.0], ["M7", 120.912, 330.0], ["M7", 120.912, 370.0], ["M7", 129.552, 10.0], ["M7", 129.552, 50.0], ["M7", 129.552, 90.0], ["M7", 129.552, 130.0], ["M7", 129.552, 170.0], ["M7", 129.552, 210.0], ["M7", 129.552, 250.0], ["M7", 129.552, 290.0], ["M7", 129.552, 330.0], ["M7", 129.552, 370.0], ["M7", 138.192, 10.0], ["M7", 138.192, 50.0], ["M7", 138.192, 90.0], ["M7", 138.192, 130.0], ["M7", 138.192, 170.0], ["M7", 138.192, 210.0], ["M7", 138.192, 250.0], ["M7", 138.192, 290.0], ["M7", 138.192, 330.0], ["M7", 138.192, 370.0], ["M7", 146.832, 10.0], ["M7", 146.832, 50.0], ["M7", 146.832, 90.0], ["M7", 146.832, 130.0], ["M7", 146.832, 170.0], ["M7", 146.832, 210.0], ["M7", 146.832, 250.0], ["M7", 146.832, 290.0], ["M7", 146.832, 330.0], ["M7", 146.832, 370.0], ["M7", 155.472, 10.0], ["M7", 155.472, 50.0], ["M7", 155.472, 90.0], ["M7", 155.472, 130.0], ["M7", 155.472, 170.0], ["M7", 155.472, 210.0], ["M7", 155.472, 250.0], ["M7", 155.472, 290.0], ["M7", 155.472, 330.0], ["M7", 155.472, 370.0], ["M7", 164.112, 10.0], ["M7", 164.112, 50.0], ["M7", 164.112, 90.0], ["M7", 164.112, 130.0], ["M7", 164.112, 170.0], ["M7", 164.112, 210.0], ["M7", 164.112, 250.0], ["M7", 164.112, 290.0], ["M7", 164.112, 330.0], ["M7", 164.112, 370.0], ["M7", 172.752, 10.0], ["M7", 172.752, 50.0], ["M7", 172.752, 90.0], ["M7", 172.752, 130.0], ["M7", 172.752, 170.0], ["M7", 172.752, 210.0], ["M7", 172.752, 250.0], ["M7", 172.752, 290.0], ["M7", 172.752, 330.0], ["M7", 172.752, 370.0], ["M7", 181.392, 10.0], ["M7", 181.392, 50.0], ["M7", 181.392, 90.0], ["M7", 181.392, 130.0], ["M7", 181.392, 170.0], ["M7", 181.392, 210.0], ["M7", 181.392, 250.0], ["M7", 181.392, 290.0], ["M7", 181.392, 330.0], ["M7", 181.392, 370.0], ["M7", 190.032, 10.0], ["M7", 190.032, 50.0], ["M7", 190.032, 90.0], ["M7", 190.032, 130.0], ["M7", 190.032, 170.0], ["M7", 190.032, 210.0], ["M7", 190.032, 250.0], ["M7", 190.032, 290.0], ["M7", 190.032, 330.0], ["M7", 190.032, 370.0], ["M7", 198.672, 10.0], ["M7", 198.672, 50.0], ["M7", 198.672, 90.0], ["M7", 198.672, 130.0], ["M7", 198.672, 170.0], ["M7", 198.672, 210.0], ["M7", 198.672, 250.0], ["M7", 198.672, 290.0], ["M7", 198.672, 330.0], ["M7", 198.672, 370.0], ["M7", 207.312, 10.0], ["M7", 207.312, 50.0], ["M7", 207.312, 90.0], ["M7", 207.312, 130.0], ["M7", 207.312, 170.0], ["M7", 207.312, 210.0], ["M7", 207.312, 250.0], ["M7", 207.312, 290.0], ["M7", 207.312, 330.0], ["M7", 207.312, 370.0], ["M7", 215.952, 10.0], ["M7", 215.952, 50.0], ["M7", 215.952, 90.0], ["M7", 215.952, 130.0], ["M7", 215.952, 170.0], ["M7", 215.952, 210.0], ["M7", 215.952, 250.0], ["M7", 215.952, 290.0], ["M7", 215.952, 330.0], ["M7", 215.952, 370.0], ["M7", 224.592, 10.0], ["M7", 224.592, 50.0], ["M7", 224.592, 90.0], ["M7", 224.592, 130.0], ["M7", 224.592, 170.0], ["M7", 224.592, 210.0], ["M7", 224.592, 250.0], ["M7", 224.592, 290.0], ["M7", 224.592, 330.0], ["M7", 224.592, 370.0], ["M7", 233.232, 10.0], ["M7", 233.232, 50.0], ["M7", 233.232, 90.0], ["M7", 233.232, 130.0], ["M7", 233.232, 170.0], ["M7", 233.232, 210.0], ["M7", 233.232, 250.0], ["M7", 233.232, 290.0], ["M7", 233.232, 330.0], ["M7", 233.232, 370.0], ["M7", 241.872, 10.0], ["M7", 241.872, 50.0], ["M7", 241.872, 90.0], ["M7", 241.872, 130.0], ["M7", 241.872, 170.0], ["M7", 241.872, 210.0], ["M7", 241.872, 250.0], ["M7", 241.872, 290.0], ["M7", 241.872, 330.0], ["M7", 241.872, 370.0], ["M7", 250.512, 10.0], ["M7", 250.512, 50.0], ["M7", 250.512, 90.0], ["M7", 250.512, 130.0], ["M7", 250.512, 170.0], ["M7", 250.512, 210.0], ["M7", 250.512, 250.0], ["M7", 250.512, 290.0], ["M7", 250.512, 330.0], ["M7", 250.512, 370.0], ["M7", 259.152, 10.0], ["M7", 259.152, 50.0], ["M7", 259.152, 90.0], ["M7", 259.152, 130.0], ["M7", 259.152, 170.0], ["M7", 259.152, 210.0], ["M7", 259.152, 250.0], ["M7", 259.152, 290.0], ["M7", 259.152, 330.0], ["M7", 259.152, 370.0], ["M7", 267.792, 10.0], ["M7", 267.792, 50.0], ["M7", 267.792, 90.0], ["M7", 267.792, 130.0], ["M7", 267.792, 170.0], ["M7", 267.792, 210.0], ["M7", 267.792, 250.0], ["M7", 267.792, 290.0], ["M7", 267.792, 330.0], ["M7", 267.792, 370.0], ["M7", 276.432, 10.0], ["M7", 276.432, 50.0], ["M7", 276.432, 90.0], ["M7", 276.432, 130.0], ["M7", 276.432, 170.0], ["M7", 276.432, 210.0], ["M7", 276.432, 250.0], ["M7", 276.432, 290.0], ["M7", 276.432, 330.0], ["M7", 276.432, 370.0], ["M7", 285.072, 10.0], ["M7", 285.072, 50.0], ["M7", 285.072, 90.0], ["M7", 285.072, 130.0], ["M7", 285.072, 170.0], ["M7", 285.072, 210.0], ["M7", 285.072, 250.0], ["M7", 285.072, 290.0], ["M7", 285.072, 330.0], ["M7", 285.072, 370.0], ["M7", 293.712, 10.0], ["M7", 293.712, 50.0], ["M7", 293.712, 90.0], ["M7", 293.712, 130.0], ["M7", 293.712, 170.0], ["M7", 293.712, 210.0], ["M7", 293.712, 250.0], ["M7", 293.712, 290.0], ["M7", 293.712, 330.0], ["M7", 293.712, 370.0], ["M7", 302.352, 10.0], ["M7", 302.352, 50.0], ["M7", 302.352, 90.0], ["M7", 302.352, 130.0], ["M7", 302.352, 170.0], ["M7", 302.352, 210.0], ["M7", 302.352, 250.0], ["M7", 302.352, 290.0], ["M7", 302.352, 330.0], ["M7", 302.352, 370.0], ["M7", 310.992, 10.0], ["M7", 310.992, 50.0], ["M7", 310.992, 90.0], ["M7", 310.992, 130.0], ["M7", 310.992, 170.0], ["M7", 310.992, 210.0], ["M7", 310.992, 250.0], ["M7", 310.992, 290.0], ["M7", 310.992, 330.0], ["M7", 310.992, 370.0], ["M7", 319.632, 10.0], ["M7", 319.632, 50.0], ["M7", 319.632, 90.0], ["M7", 319.632, 130.0], ["M7", 319.632, 170.0], ["M7", 319.632, 210.0], ["M7", 319.632, 250.0], ["M7", 319.632, 290.0], ["M7", 319.632, 330.0], ["M7", 319.632, 370.0], ["M7", 328.272, 10.0], ["M7", 328.272, 50.0], ["M7", 328.272, 90.0], ["M7", 328.272, 130.0], ["M7", 328.272, 170.0], ["M7", 328.272, 210.0], ["M7", 328.272, 250.0], ["M7", 328.272, 290.0], ["M7", 328.272, 330.0], ["M7", 328.272, 370.0], ["M7", 336.912, 10.0], ["M7", 336.912, 50.0], ["M7", 336.912, 90.0], ["M7", 336.912, 130.0], ["M7", 336.912, 170.0], ["M7", 336.912, 210.0], ["M7", 336.912, 250.0], ["M7", 336.912, 290.0], ["M7", 336.912, 330.0], ["M7", 336.912, 370.0], ["M7", 345.552, 10.0], ["M7", 345.552, 50.0], ["M7", 345.552, 90.0], ["M7", 345.552, 130.0], ["M7", 345.552, 170.0], ["M7", 345.552, 210.0], ["M7", 345.552, 250.0], ["M7", 345.552, 290.0], ["M7", 345.552, 330.0], ["M7", 345.552, 370.0], ["M7", 354.192, 10.0], ["M7", 354.192, 50.0], ["M7", 354.192, 90.0], ["M7", 354.192, 130.0], ["M7", 354.192, 170.0], ["M7", 354.192, 210.0], ["M7", 354.192, 250.0], ["M7", 354.192, 290.0], ["M7", 354.192, 330.0], ["M7", 354.192, 370.0], ["M7", 362.832, 10.0], ["M7", 362.832, 50.0], ["M7", 362.832, 90.0], ["M7", 362.832, 130.0], ["M7", 362.832, 170.0], ["M7", 362.832, 210.0], ["M7", 362.832, 250.0], ["M7", 362.832, 290.0], ["M7", 362.832, 330.0], ["M7", 362.832, 370.0], ["M7", 371.472, 10.0], ["M7", 371.472, 50.0], ["M7", 371.472, 90.0], ["M7", 371.472, 130.0], ["M7", 371.472, 170.0], ["M7", 371.472, 210.0], ["M7", 371.472, 250.0], ["M7", 371.472, 290.0], ["M7", 371.472, 330.0], ["M7", 371.472, 370.0], ["M7", 380.112, 10.0], ["M7", 380.112, 50.0], ["M7", 380.112, 90.0], ["M7", 380.112, 130.0], ["M7", 380.112, 170.0], ["M7", 380.112, 210.0], ["M7", 380.112, 250.0], ["M7", 380.112, 290.0], ["M7", 380.112, 330.0], ["M7", 380.112, 370.0], ["M7", 388.752, 10.0], ["M7", 388.752, 50.0], ["M7", 388.752, 90.0], ["M7", 388.752, 130.0], ["M7", 388.752, 170.0], ["M7", 388.752, 210.0], ["M7", 388.752, 250.0], ["M7", 388.752, 290.0], ["M7", 388.752, 330.0], ["M7", 388.752, 370.0], ["M7", 397.392, 10.0], ["M7", 397.392, 50.0], ["M7", 397.392, 90.0], ["M7", 397.392, 130.0], ["M7", 397.392, 170.0], ["M7", 397.392, 210.0], ["M7", 397.392, 250.0], ["M7", 397.392, 290.0], ["M7", 397.392, 330.0], ["M7", 397.392, 370.0], ["M7", 406.032, 10.0], ["M7", 406.032, 50.0], ["M7", 406.032, 90.0], ["M7", 406.032, 130.0], ["M7", 406.032, 170.0], ["M7", 406.032, 210.0], ["M7", 406.032, 250.0], ["M7", 406.032, 290.0], ["M7", 406.032, 330.0], ["M7", 406.032, 370.0], ["M7", 414.672, 10.0], ["M7", 414.672, 50.0], ["M7", 414.672, 90.0], ["M7", 414.672, 130.0], ["M7", 414.672, 170.0], ["M7", 414.672, 210.0], ["M7", 414.672, 250.0], ["M7", 414.672, 290.0], ["M7", 414.672, 330.0], ["M7", 414.672, 370.0], ["M7", 423.312, 10.0], ["M7", 423.312, 50.0], ["M7", 423.312, 90.0], ["M7", 423.312, 130.0], ["M7", 423.312, 170.0], ["M7", 423.312, 210.0], ["M7", 423.312, 250.0], ["M7", 423.312, 290.0], ["M7", 423.312, 330.0], ["M7", 423.312, 370.0], ["M7", 431.952, 10.0], ["M7", 431.952, 50.0], ["M7", 431.952, 90.0], ["M7", 431.952, 130.0], ["M7", 431.952, 170.0], ["M7", 431.952, 210.0], ["M7", 431.952, 250.0], ["M7", 431.952, 290.0], ["M7", 431.952, 330.0], ["M7", 431.952, 370.0], ["M7", 440.592, 10.0], ["M7", 440.592, 50.0], ["M7", 440.592, 90.0], ["M7", 440.592, 130.0], ["M7", 440.592, 170.0], ["M7", 440.592, 210.0], ["M7", 440.592, 250.0], ["M7", 440.592, 290.0], ["M7", 440.592, 330.0], ["M7", 440.592, 370.0], ["M7", 449.232, 10.0], ["M7", 449.232, 50.0], ["M7", 449.232, 90.0], ["M7", 449.232, 130.0], ["M7", 449.232, 170.0], ["M7", 449.232, 210.0], ["M7", 449.232, 250.0], ["M7", 449.232, 290.0], ["M7", 449.232, 330.0], ["M7", 449.232, 370.0], ["M7", 457.872, 10.0], ["M7", 457.872, 50.0], ["M7", 457.872, 90.0], ["M7", 457.872, 130.0], ["M7", 457.872, 170.0], ["M7", 457.872, 210.0], ["M7", 457.872, 250.0], ["M7", 457.872, 290.0], ["M7", 457.872, 330.0], ["M7", 457.872, 370.0], ["M7", 466.512, 10.0], ["M7", 466.512, 50.0], ["M7", 466.512, 90.0], ["M7", 466.512, 130.0], ["M7", 466.512, 170.0], ["M7", 466.512, 210.0], ["M7", 466.512, 250.0], ["M7", 466.512, 290.0], ["M7", 466.512, 330.0], ["M7", 466.512, 370.0], ["M7", 475.152, 10.0], ["M7", 475.152, 50.0], ["M7", 475.152, 90.0], ["M7", 475.152, 130.0], ["M7", 475.152, 170.0], ["M7", 475.152, 210.0], ["M7", 475.152, 250.0], ["M7", 475.152, 290.0], ["M7", 475.152, 330.0], ["M7", 475.152, 370.0], ["M7", 483.792, 10.0], ["M7", 483.792, 50.0], ["M7", 483.792, 90.0], ["M7", 483.792, 130.0], ["M7", 483.792, 170.0], ["M7", 483.792, 210.0], ["M7", 483.792, 250.0], ["M7", 483.792, 290.0], ["M7", 483.792, 330.0], ["M7", 483.792, 370.0], ["M7", 492.432, 10.0], ["M7", 492.432, 50.0], ["M7", 492.432, 90.0], ["M7", 492.432, 130.0], ["M7", 492.432, 170.0], ["M7", 492.432, 210.0], ["M7", 492.432, 250.0], ["M7", 492.432, 290.0], ["M7", 492.432, 330.0], ["M7", 492.432, 370.0], ["M7", 501.072, 10.0], ["M7", 501.072, 50.0], ["M7", 501.072, 90.0], ["M7", 501.072, 130.0], ["M7", 501.072, 170.0], ["M7", 501.072, 210.0], ["M7", 501.072, 250.0], ["M7", 501.072, 290.0], ["M7", 501.072, 330.0], ["M7", 501.072, 370.0], ["M7", 509.712, 10.0], ["M7", 509.712, 50.0], ["M7", 509.712, 90.0], ["M7", 509.712, 130.0], ["M7", 509.712, 170.0], ["M7", 509.712, 210.0], ["M7", 509.712, 250.0], ["M7", 509.712, 290.0], ["M7", 509.712, 330.0], ["M7", 509.712, 370.0], ["M7", 518.352, 10.0], ["M7", 518.352, 50.0], ["M7", 518.352, 90.0], ["M7", 518.352, 130.0], ["M7", 518.352, 170.0], ["M7", 518.352, 210.0], ["M7", 518.352, 250.0], ["M7", 518.352, 290.0], ["M7", 518.352, 330.0], ["M7", 518.352, 370.0], ["M7", 526.992, 10.0], ["M7", 526.992, 50.0], ["M7", 526.992, 90.0], ["M7", 526.992, 130.0], ["M7", 526.992, 170.0], ["M7", 526.992, 210.0], ["M7", 526.992, 250.0], ["M7", 526.992, 290.0], ["M7", 526.992, 330.0], ["M7", 526.992, 370.0], ["M7", 535.632, 10.0], ["M7", 535.632, 50.0], ["M7", 535.632, 90.0], ["M7", 535.632, 130.0], ["M7", 535.632, 170.0], ["M7", 535.632, 210.0], ["M7", 535.632, 250.0], ["M7", 535.632, 290.0], ["M7", 535.632, 330.0], ["M7", 535.632, 370.0], ["M7", 544.272, 10.0], ["M7", 544.272, 50.0], ["M7", 544.272, 90.0], ["M7", 544.272, 130.0], ["M7", 544.272, 170.0], ["M7", 544.272, 210.0], ["M7", 544.272, 250.0], ["M7", 544.272, 290.0], ["M7", 544.272, 330.0], ["M7", 544.272, 370.0], ["M7", 552.912, 10.0], ["M7", 552.912, 50.0], ["M7", 552.912, 90.0], ["M7", 552.912, 130.0], ["M7", 552.912, 170.0], ["M7", 552.912, 210.0], ["M7", 552.912, 250.0], ["M7", 552.912, 290.0], ["M7", 552.912, 330.0], ["M7", 552.912, 370.0], ["M7", 561.552, 10.0], ["M7", 561.552, 50.0], ["M7", 561.552, 90.0], ["M7", 561.552, 130.0], ["M7", 561.552, 170.0], ["M7", 561.552, 210.0], ["M7", 561.552, 250.0], ["M7", 561.552, 290.0], ["M7", 561.552, 330.0], ["M7", 561.552, 370.0], ["M7", 570.192, 10.0], ["M7", 570.192, 50.0], ["M7", 570.192, 90.0], ["M7", 570.192, 130.0], ["M7", 570.192, 170.0], ["M7", 570.192, 210.0], ["M7", 570.192, 250.0], ["M7", 570.192, 290.0], ["M7", 570.192, 330.0], ["M7", 570.192, 370.0], ["M7", 578.832, 10.0], ["M7", 578.832, 50.0], ["M7", 578.832, 90.0], ["M7", 578.832, 130.0], ["M7", 578.832, 170.0], ["M7", 578.832, 210.0], ["M7", 578.832, 250.0], ["M7", 578.832, 290.0], ["M7", 578.832, 330.0], ["M7", 578.832, 370.0], ["M7", 587.472, 10.0], ["M7", 587.472, 50.0], ["M7", 587.472, 90.0], ["M7", 587.472, 130.0], ["M7", 587.472, 170.0], ["M7", 587.472, 210.0], ["M7", 587.472, 250.0], ["M7", 587.472, 290.0], ["M7", 587.472, 330.0], ["M7", 587.472, 370.0], ["M7", 596.112, 10.0], ["M7", 596.112, 50.0], ["M7", 596.112, 90.0], ["M7", 596.112, 130.0], ["M7", 596.112, 170.0], ["M7", 596.112, 210.0], ["M7", 596.112, 250.0], ["M7", 596.112, 290.0], ["M7", 596.112, 330.0], ["M7", 596.112, 370.0], ["M7", 604.752, 10.0], ["M7", 604.752, 50.0], ["M7", 604.752, 90.0], ["M7", 604.752, 130.0], ["M7", 604.752, 170.0], ["M7", 604.752, 210.0], ["M7", 604.752, 250.0], ["M7", 604.752, 290.0], ["M7", 604.752, 330.0], ["M7", 604.752, 370.0], ["M7", 613.392, 10.0], ["M7", 613.392, 50.0], ["M7", 613.392, 90.0], ["M7", 613.392, 130.0], ["M7", 613.392, 170.0], ["M7", 613.392, 210.0], ["M7", 613.392, 250.0], ["M7", 613.392, 290.0], ["M7", 613.392, 330.0], ["M7", 613.392, 370.0], ["M7", 622.032, 10.0], ["M7", 622.032, 50.0], ["M7", 622.032, 90.0], ["M7", 622.032, 130.0], ["M7", 622.032, 170.0], ["M7", 622.032, 210.0], ["M7", 622.032, 250.0], ["M7", 622.032, 290.0], ["M7", 622.032, 330.0], ["M7", 622.032, 370.0], ["M7", 630.672, 10.0], ["M7", 630.672, 50.0], ["M7", 630.672, 90.0], ["M7", 630.672, 130.0], ["M7", 630.672, 170.0], ["M7", 630.672, 210.0], ["M7", 630.672, 250.0], ["M7", 630.672, 290.0], ["M7", 630.672, 330.0], ["M7", 630.672, 370.0], ["M7", 639.312, 10.0], ["M7", 639.312, 50.0], ["M7", 639.312, 90.0], ["M7", 639.312, 130.0], ["M7", 639.312, 170.0], ["M7", 639.312, 210.0], ["M7", 639.312, 250.0], ["M7", 639.312, 290.0], ["M7", 639.312, 330.0], ["M7", 639.312, 370.0], ["M7", 647.952, 10.0], ["M7", 647.952, 50.0], ["M7", 647.952, 90.0], ["M7", 647.952, 130.0], ["M7", 647.952, 170.0], ["M7", 647.952, 210.0], ["M7", 647.952, 250.0], ["M7", 647.952, 290.0], ["M7", 647.952, 330.0], ["M7", 647.952, 370.0], ["M7", 656.592, 10.0], ["M7", 656.592, 50.0], ["M7", 656.592, 90.0], ["M7", 656.592, 130.0], ["M7", 656.592, 170.0], ["M7", 656.592, 210.0], ["M7", 656.592, 250.0], ["M7", 656.592, 290.0], ["M7", 656.592, 330.0], ["M7", 656.592, 370.0], ["M7", 665.232, 10.0], ["M7", 665.232, 50.0], ["M7", 665.232, 90.0], ["M7", 665.232, 130.0], ["M7", 665.232, 170.0], ["M7", 665.232, 210.0], ["M7", 665.232, 250.0], ["M7", 665.232, 290.0], ["M7", 665.232, 330.0], ["M7", 665.232, 370.0], ["M7", 673.872, 10.0], ["M7", 673.872, 50.0], ["M7", 673.872, 90.0], ["M7", 673.872, 130.0], ["M7", 673.872, 170.0], ["M7", 673.872, 210.0], ["M7", 673.872, 250.0], ["M7", 673.872, 290.0], ["M7", 673.872, 330.0], ["M7", 673.872, 370.0], ["M7", 682.512, 10.0], ["M7", 682.512, 50.0], ["M7", 682.512, 90.0], ["M7", 682.512, 130.0], ["M7", 682.512, 170.0], ["M7", 682.512, 210.0], ["M7", 682.512, 250.0], ["M7", 682.512, 290.0], ["M7", 682.512, 330.0], ["M7", 682.512, 370.0], ["M7", 691.152, 10.0], ["M7", 691.152, 50.0], ["M7", 691.152, 90.0], ["M7", 691.152, 130.0], ["M7", 691.152, 170.0], ["M7", 691.152, 210.0], ["M7", 691.152, 250.0], ["M7", 691.152, 290.0], ["M7", 691.152, 330.0], ["M7", 691.152, 370.0], ["M7", 699.792, 10.0], ["M7", 699.792, 50.0], ["M7", 699.792, 90.0], ["M7", 699.792, 130.0], ["M7", 699.792, 170.0], ["M7", 699.792, 210.0], ["M7", 699.792, 250.0], ["M7", 699.792, 290.0], ["M7", 699.792, 330.0], ["M7", 699.792, 370.0], ["M7", 708.432, 10.0], ["M7", 708.432, 50.0], ["M7", 708.432, 90.0], ["M7", 708.432, 130.0], ["M7", 708.432, 170.0], ["M7", 708.432, 210.0], ["M7", 708.432, 250.0], ["M7", 708.432, 290.0], ["M7", 708.432, 330.0], ["M7", 708.432, 370.0], ["M7", 717.072, 10.0], ["M7", 717.072, 50.0], ["M7", 717.072, 90.0], ["M7", 717.072, 130.0], ["M7", 717.072, 170.0], ["M7", 717.072, 210.0], ["M7", 717.072, 250.0], ["M7", 717.072, 290.0], ["M7", 717.072, 330.0], ["M7", 717.072, 370.0], ["M7", 725.712, 10.0], ["M7", 725.712, 50.0], ["M7", 725.712, 90.0], ["M7", 725.712, 130.0], ["M7", 725.712, 170.0], ["M7", 725.712, 210.0], ["M7", 725.712, 250.0], ["M7", 725.712, 290.0], ["M7", 725.712, 330.0], ["M7", 725.712, 370.0], ["M7", 734.352, 10.0], ["M7", 734.352, 50.0], ["M7", 734.352, 90.0], ["M7", 734.352, 130.0], ["M7", 734.352, 170.0], ["M7", 734.352, 210.0], ["M7", 734.352, 250.0], ["M7", 734.352, 290.0], ["M7", 734.352, 330.0], ["M7", 734.352, 370.0]]
sources.VSS = [["M7", 4.304, 30.0], ["M7", 4.304, 70.0], ["M7", 4.304, 110.0], ["M7", 4.304, 150.0], ["M7", 4.304, 190.0], ["M7", 4.304, 230.0], ["M7", 4.304, 270.0], ["M7", 4.304, 310.0], ["M7", 4.304, 350.0], ["M7", 12.944, 30.0], ["M7", 12.944, 70.0], ["M7", 12.944, 110.0], ["M7", 12.944, 150.0], ["M7", 12.944, 190.0], ["M7", 12.944, 230.0], ["M7", 12.944, 270.0], ["M7", 12.944, 310.0], ["M7", 12.944, 350.0], ["M7", 21.584, 30.0], ["M7", 21.584, 70.0], ["M7", 21.584, 110.0], ["M7", 21.584, 150.0], ["M7", 21.584, 190.0], ["M7", 21.584, 230.0], ["M7", 21.584, 270.0], ["M7", 21.584, 310.0], ["M7", 21.584, 350.0], ["M7", 30.224, 30.0], ["M7", 30.224, 70.0], ["M7", 30.224, 110.0], ["M7", 30.224, 150.0], ["M7", 30.224, 190.0], ["M7", 30.224, 230.0], ["M7", 30.224, 270.0], ["M7", 30.224, 310.0], ["M7", 30.224, 350.0], ["M7", 38.864, 30.0], ["M7", 38.864, 70.0], ["M7", 38.864, 110.0], ["M7", 38.864, 150.0], ["M7", 38.864, 190.0], ["M7", 38.864, 230.0], ["M7", 38.864, 270.0], ["M7", 38.864, 310.0], ["M7", 38.864, 350.0], ["M7", 47.504, 30.0], ["M7", 47.504, 70.0], ["M7", 47.504, 110.0], ["M7", 47.504, 150.0], ["M7", 47.504, 190.0], ["M7", 47.504, 230.0], ["M7", 47.504, 270.0], ["M7", 47.504, 310.0], ["M7", 47.504, 350.0], ["M7", 56.144, 30.0], ["M7", 56.144, 70.0], ["M7", 56.144, 110.0], ["M7", 56.144, 150.0], ["M7", 56.144, 190.0], ["M7", 56.144, 230.0], ["M7", 56.144, 270.0], ["M7", 56.144, 310.0], ["M7", 56.144, 350.0], ["M7", 64.784, 30.0], ["M7", 64.784, 70.0], ["M7", 64.784, 110.0], ["M7", 64.784, 150.0], ["M7", 64.784, 190.0], ["M7", 64.784, 230.0], ["M7", 64.784, 270.0], ["M7", 64.784, 310.0], ["M7", 64.784, 350.0], ["M7", 73.424, 30.0], ["M7", 73.424, 70.0], ["M7", 73.424, 110.0], ["M7", 73.424, 150.0], ["M7", 73.424, 190.0], ["M7", 73.424, 230.0], ["M7", 73.424, 270.0], ["M7", 73.424, 310.0], ["M7", 73.424, 350.0], ["M7", 82.064, 30.0], ["M7", 82.064, 70.0], ["M7", 82.064, 110.0], ["M7", 82.064, 150.0], ["M7", 82.064, 190.0], ["M7", 82.064, 230.0], ["M7", 82.064, 270.0], ["M7", 82.064, 310.0], ["M7", 82.064, 350.0], ["M7", 90.704, 30.0], ["M7", 90.704, 70.0], ["M7", 90.704, 110.0], ["M7", 90.704, 150.0], ["M7", 90.704, 190.0], ["M7", 90.704, 230.0], ["M7", 90.704, 270.0], ["M7", 90.704, 310.0], ["M7", 90.704, 350.0], ["M7", 99.344, 30.0], ["M7", 99.344, 70.0], ["M7", 99.344, 110.0], ["M7", 99.344, 150.0], ["M7", 99.344, 190.0], ["M7", 99.344, 230.0], ["M7", 99.344, 270.0], ["M7", 99.344, 310.0], ["M7", 99.344, 350.0], ["M7", 107.984, 30.0], ["M7", 107.984, 70.0], ["M7", 107.984, 110.0], ["M7", 107.984, 150.0], ["M7", 107.984, 190.0], ["M7", 107.984, 230.0], ["M7", 107.984, 270.0], ["M7", 107.984, 310.0], ["M7", 107.984, 350.0], ["M7", 116.624, 30.0], ["M7", 116.624, 70.0], ["M7", 116.624, 110.0], ["M7", 116.624, 150.0], ["M7", 116.624, 190.0], ["M7", 116.624, 230.0], ["M7", 116.624, 270.0], ["M7", 116.624, 310.0], ["M7", 116.624, 350.0], ["M7", 125.264, 30.0], ["M7", 125.264, 70.0], ["M7", 125.264, 110.0], ["M7", 125.264, 150.0], ["M7", 125.264, 190.0], ["M7", 125.264, 230.0], ["M7", 125.264, 270.0], ["M7", 125.264, 310.0], ["M7", 125.264, 350.0], ["M7", 133.904, 30.0], ["M7", 133.904, 70.0], ["M7", 133.904, 110.0], ["M7", 133.904, 150.0], ["M7", 133.904, 190.0], ["M7", 133.904, 230.0], ["M7", 133.904, 270.0], ["M7", 133.904, 310.0], ["M7", 133.904, 350.0], ["M7", 142.544, 30.0], ["M7", 142.544, 70.0], ["M7", 142.544, 110.0], ["M7", 142.544, 150.0], ["M7", 142.544, 190.0], ["M7", 142.544, 230.0], ["M7", 142.544, 270.0], ["M7", 142.544, 310.0], ["M7", 142.544, 350.0], ["M7", 151.184, 30.0], ["M7", 151.184, 70.0], ["M7", 151.184, 110.0], ["M7", 151.184, 150.0], ["M7", 151.184, 190.0], ["M7", 151.184, 230.0], ["M7", 151.184, 270.0], ["M7", 151.184, 310.0], ["M7", 151.184, 350.0], ["M7", 159.824, 30.0], ["M7", 159.824, 70.0], ["M7", 159.824, 110.0], ["M7", 159.824, 150.0], ["M7", 159.824, 190.0], ["M7", 159.824, 230.0], ["M7", 159.824, 270.0], ["M7", 159.824, 310.0], ["M7", 159.824, 350.0], ["M7", 168.464, 30.0], ["M7", 168.464, 70.0], ["M7", 168.464, 110.0], ["M7", 168.464, 150.0], ["M7", 168.464, 190.0], ["M7", 168.464, 230.0], ["M7", 168.464, 270.0], ["M7", 168.464, 310.0], ["M7", 168.464, 350.0], ["M7", 177.104, 30.0], ["M7", 177.104, 70.0], ["M7", 177.104, 110.0], ["M7", 177.104, 150.0], ["M7", 177.104, 190.0], ["M7", 177.104, 230.0], ["M7", 177.104, 270.0], ["M7", 177.104, 310.0], ["M7", 177.104, 350.0], ["M7", 185.744, 30.0], ["M7", 185.744, 70.0], ["M7", 185.744, 110.0], ["M7", 185.744, 150.0], ["M7", 185.744, 190.0], ["M7", 185.744, 230.0], ["M7", 185.744, 270.0], ["M7", 185.744, 310.0], ["M7", 185.744, 350.0], ["M7", 194.384, 30.0], ["M7", 194.384, 70.0], ["M7", 194.384, 110.0], ["M7", 194.384, 150.0], ["M7", 194.384, 190.0], ["M7", 194.384, 230.0], ["M7", 194.384, 270.0], ["M7", 194.384, 310.0], ["M7", 194.384, 350.0], ["M7", 203.024, 30.0], ["M7", 203.024, 70.0], ["M7", 203.024, 110.0], ["M7", 203.024, 150.0], ["M7", 203.024, 190.0], ["M7", 203.024, 230.0], ["M7", 203.024, 270.0], ["M7", 203.024, 310.0], ["M7", 203.024, 350.0], ["M7", 211.664, 30.0], ["M7", 211.664, 70.0], ["M7", 211.664, 110.0], ["M7", 211.664, 150.0], ["M7", 211.664, 190.0], ["M7", 211.664, 230.0], ["M7", 211.664, 270.0], ["M7", 211.664, 310.0], ["M7", 211.664, 350.0], ["M7", 220.304, 30.0], ["M7", 220.304, 70.0], ["M7", 220.304, 110.0], ["M7", 220.304, 150.0], ["M7", 220.304, 190.0], ["M7", 220.304, 230.0], ["M7", 220.304, 270.0], ["M7", 220.304, 310.0], ["M7", 220.304, 350.0], ["M7", 228.944, 30.0], ["M7", 228.944, 70.0], ["M7", 228.944, 110.0], ["M7", 228.944, 150.0], ["M7", 228.944, 190.0], ["M7", 228.944, 230.0], ["M7", 228.944, 270.0], ["M7", 228.944, 310.0], ["M7", 228.944, 350.0], ["M7", 237.584, 30.0], ["M7", 237.584, 70.0], ["M7", 237.584, 110.0], ["M7", 237.584, 150.0], ["M7", 237.584, 190.0], ["M7", 237.584, 230.0], ["M7", 237.584, 270.0], ["M7", 237.584, 310.0], ["M7", 237.584, 350.0], ["M7", 246.224, 30.0], ["M7", 246.224, 70.0], ["M7", 246.224, 110.0], ["M7", 246.224, 150.0], ["M7", 246.224, 190.0], ["M7", 246.224, 230.0], ["M7", 246.224, 270.0], ["M7", 246.224, 310.0], ["M7", 246.224, 350.0], ["M7", 254.864, 30.0], ["M7", 254.864, 70.0], ["M7", 254.864, 110.0], ["M7", 254.864, 150.0], ["M7", 254.864, 190.0], ["M7", 254.864, 230.0], ["M7", 254.864, 270.0], ["M7", 254.864, 310.0], ["M7", 254.864, 350.0], ["M7", 263.504, 30.0], ["M7", 263.504, 70.0], ["M7", 263.504, 110.0], ["M7", 263.504, 150.0], ["M7", 263.504, 190.0], ["M7", 263.504, 230.0], ["M7", 263.504, 270.0], ["M7", 263.504, 310.0], ["M7", 263.504, 350.0], ["M7", 272.144, 30.0], ["M7", 272.144, 70.0], ["M7", 272.144, 110.0], ["M7", 272.144, 150.0], ["M7", 272.144, 190.0], ["M7", 272.144, 230.0], ["M7", 272.144, 270.0], ["M7", 272.144, 310.0], ["M7", 272.144, 350.0], ["M7", 280.784, 30.0], ["M7", 280.784, 70.0], ["M7", 280.784, 110.0], ["M7", 280.784, 150.0], ["M7", 280.784, 190.0], ["M7", 280.784, 230.0], ["M7", 280.784, 270.0], ["M7", 280.784, 310.0], ["M7", 280.784, 350.0], ["M7", 289.424, 30.0], ["M7", 289.424, 70.0], ["M7", 289.424, 110.0], ["M7", 289.424, 150.0], ["M7", 289.424, 190.0], ["M7", 289.424, 230.0], ["M7", 289.424, 270.0], ["M7", 289.424, 310.0], ["M7", 289.424, 350.0], ["M7", 298.064, 30.0], ["M7", 298.064, 70.0], ["M7", 298.064, 110.0], ["M7", 298.064, 150.0], ["M7", 298.064, 190.0], ["M7", 298.064, 230.0], ["M7", 298.064, 270.0], ["M7", 298.064, 310.0], ["M7", 298.064, 350.0], ["M7", 306.704, 30.0], ["M7", 306.704, 70.0], ["M7", 306.704, 110.0], ["M7", 306.704, 150.0], ["M7", 306.704, 190.0], ["M7", 306.704, 230.0], ["M7", 306.704, 270.0], ["M7", 306.704, 310.0], ["M7", 306.704, 350.0], ["M7", 315.344, 30.0], ["M7", 315.344, 70.0], ["M7", 315.344, 110.0], ["M7", 315.344, 150.0], ["M7", 315.344, 190.0], ["M7", 315.344, 230.0], ["M7", 315.344, 270.0], ["M7", 315.344, 310.0], ["M7", 315.344, 350.0], ["M7", 323.984, 30.0], ["M7", 323.984, 70.0], ["M7", 323.984, 110.0], ["M7", 323.984, 150.0], ["M7", 323.984, 190.0], ["M7", 323.984, 230.0], ["M7", 323.984, 270.0], ["M7", 323.984, 310.0], ["M7", 323.984, 350.0], ["M7", 332.624, 30.0], ["M7", 332.624, 70.0], ["M7", 332.624, 110.0], ["M7", 332.624, 150.0], ["M7", 332.624, 190.0], ["M7", 332.624, 230.0], ["M7", 332.624, 270.0], ["M7", 332.624, 310.0], ["M7", 332.624, 350.0], ["M7", 341.264, 30.0], ["M7", 341.264, 70.0], ["M7", 341.264, 110.0], ["M7", 341.264, 150.0], ["M7", 341.264, 190.0], ["M7", 341.264, 230.0], ["M7", 341.264, 270.0], ["M7", 341.264, 310.0], ["M7", 341.264, 350.0], ["M7", 349.904, 30.0], ["M7", 349.904, 70.0], ["M7", 349.904, 110.0], ["M7", 349.904, 150.0], ["M7", 349.904, 190.0], ["M7", 349.904, 230.0], ["M7", 349.904, 270.0], ["M7", 349.904, 310.0], ["M7", 349.904, 350.0], ["M7", 358.544, 30.0], ["M7", 358.544, 70.0], ["M7", 358.544, 110.0], ["M7", 358.544, 150.0], ["M7", 358.544, 190.0], ["M7", 358.544, 230.0], ["M7", 358.544, 270.0], ["M7", 358.544, 310.0], ["M7", 358.544, 350.0], ["M7", 367.184, 30.0], ["M7", 367.184, 70.0], ["M7", 367.184, 110.0], ["M7", 367.184, 150.0], ["M7", 367.184, 190.0], ["M7", 367.184, 230.0], ["M7", 367.184, 270.0], ["M7", 367.184, 310.0], ["M7", 367.184, 350.0], ["M7", 375.824, 30.0], ["M7", 375.824, 70.0], ["M7", 375.824, 110.0], ["M7", 375.824, 150.0], ["M7", 375.824, 190.0], ["M7", 375.824, 230.0], ["M7", 375.824, 270.0], ["M7", 375.824, 310.0], ["M7", 375.824, 350.0], ["M7", 384.464, 30.0], ["M7", 384.464, 70.0], ["M7", 384.464, 110.0], ["M7", 384.464, 150.0], ["M7", 384.464, 190.0], ["M7", 384.464, 230.0], ["M7", 384.464, 270.0], ["M7", 384.464, 310.0], ["M7", 384.464, 350.0], ["M7", 393.104, 30.0], ["M7", 393.104, 70.0], ["M7", 393.104, 110.0], ["M7", 393.104, 150.0], ["M7", 393.104, 190.0], ["M7", 393.104, 230.0], ["M7", 393.104, 270.0], ["M7", 393.104, 310.0], ["M7", 393.104, 350.0], ["M7", 401.744, 30.0], ["M7", 401.744, 70.0], ["M7", 401.744, 110.0], ["M7", 401.744, 150.0], ["M7", 401.744, 190.0], ["M7", 401.744, 230.0], ["M7", 401.744, 270.0], ["M7", 401.744, 310.0], ["M7", 401.744, 350.0], ["M7", 410.384, 30.0], ["M7", 410.384, 70.0], ["M7", 410.384, 110.0], ["M7", 410.384, 150.0], ["M7", 410.384, 190.0], ["M7", 410.384, 230.0], ["M7", 410.384, 270.0], ["M7", 410.384, 310.0], ["M7", 410.384, 350.0], ["M7", 419.024, 30.0], ["M7", 419.024, 70.0], ["M7", 419.024, 110.0], ["M7", 419.024, 150.0], ["M7", 419.024, 190.0], ["M7", 419.024, 230.0], ["M7", 419.024, 270.0], ["M7", 419.024, 310.0], ["M7", 419.024, 350.0], ["M7", 427.664, 30.0], ["M7", 427.664, 70.0], ["M7", 427.664, 110.0], ["M7", 427.664, 150.0], ["M7", 427.664, 190.0], ["M7", 427.664, 230.0], ["M7", 427.664, 270.0], ["M7", 427.664, 310.0], ["M7", 427.664, 350.0], ["M7", 436.304, 30.0], ["M7", 436.304, 70.0], ["M7", 436.304, 110.0], ["M7", 436.304, 150.0], ["M7", 436.304, 190.0], ["M7", 436.304, 230.0], ["M7", 436.304, 270.0], ["M7", 436.304, 310.0], ["M7", 436.304, 350.0], ["M7", 444.944, 30.0], ["M7", 444.944, 70.0], ["M7", 444.944, 110.0], ["M7", 444.944, 150.0], ["M7", 444.944, 190.0], ["M7", 444.944, 230.0], ["M7", 444.944, 270.0], ["M7", 444.944, 310.0], ["M7", 444.944, 350.0], ["M7", 453.584, 30.0], ["M7", 453.584, 70.0], ["M7", 453.584, 110.0], ["M7", 453.584, 150.0], ["M7", 453.584, 190.0], ["M7", 453.584, 230.0], ["M7", 453.584, 270.0], ["M7", 453.584, 310.0], ["M7", 453.584, 350.0], ["M7", 462.224, 30.0], ["M7", 462.224, 70.0], ["M7", 462.224, 110.0], ["M7", 462.224, 150.0], ["M7", 462.224, 190.0], ["M7", 462.224, 230.0], ["M7", 462.224, 270.0], ["M7", 462.224, 310.0], ["M7", 462.224, 350.0], ["M7", 470.864, 30.0], ["M7", 470.864, 70.0], ["M7", 470.864, 110.0], ["M7", 470.864, 150.0], ["M7", 470.864, 190.0], ["M7", 470.864, 230.0], ["M7", 470.864, 270.0], ["M7", 470.864, 310.0], ["M7", 470.864, 350.0], ["M7", 479.504, 30.0], ["M7", 479.504, 70.0], ["M7", 479.504, 110.0], ["M7", 479.504, 150.0], ["M7", 479.504, 190.0], ["M7", 479.504, 230.0], ["M7", 479.504, 270.0], ["M7", 479.504, 310.0], ["M7", 479.504, 350.0], ["M7", 488.144, 30.0], ["M7", 488.144, 70.0], ["M7", 488.144, 110.0], ["M7", 488.144, 150.0], ["M7", 488.144, 190.0], ["M7", 488.144, 230.0], ["M7", 488.144, 270.0], ["M7", 488.144, 310.0], ["M7", 488.144, 350.0], ["M7", 496.784, 30.0], ["M7", 496.784, 70.0], ["M7", 496.784, 110.0], ["M7", 496.784, 150.0], ["M7", 496.784, 190.0], ["M7", 496.784, 230.0], ["M7", 496.784, 270.0], ["M7", 496.784, 310.0], ["M7", 496.784, 350.0], ["M7", 505.424, 30.0], ["M7", 505.424, 70.0], ["M7", 505.424, 110.0], ["M7", 505.424, 150.0], ["M7", 505.424, 190.0], ["M7", 505.424, 230.0], ["M7", 505.424, 270.0], ["M7", 505.424, 310.0], ["M7", 505.424, 350.0], ["M7", 514.064, 30.0], ["M7", 514.064, 70.0], ["M7", 514.064, 110.0], ["M7", 514.064, 150.0], ["M7", 514.064, 190.0], ["M7", 514.064, 230.0], ["M7", 514.064, 270.0], ["M7", 514.064, 310.0], ["M7", 514.064, 350.0], ["M7", 522.704, 30.0], ["M7", 522.704, 70.0], ["M7", 522.704, 110.0], ["M7", 522.704, 150.0], ["M7", 522.704, 190.0], ["M7", 522.704, 230.0], ["M7", 522.704, 270.0], ["M7", 522.704, 310.0], ["M7", 522.704, 350.0], ["M7", 531.344, 30.0], ["M7", 531.344, 70.0], ["M7", 531.344, 110.0], ["M7", 531.344, 150.0], ["M7", 531.344, 190.0], ["M7", 531.344, 230.0], ["M7", 531.344, 270.0], ["M7", 531.344, 310.0], ["M7", 531.344, 350.0], ["M7", 539.984, 30.0], ["M7", 539.984, 70.0], ["M7", 539.984, 110.0], ["M7", 539.984, 150.0], ["M7", 539.984, 190.0], ["M7", 539.984, 230.0], ["M7", 539.984, 270.0], ["M7", 539.984, 310.0], ["M7", 539.984, 350.0], ["M7", 548.624, 30.0], ["M7", 548.624, 70.0], ["M7", 548.624, 110.0], ["M7", 548.624, 150.0], ["M7", 548.624, 190.0], ["M7", 548.624, 230.0], ["M7", 548.624, 270.0], ["M7", 548.624, 310.0], ["M7", 548.624, 350.0], ["M7", 557.264, 30.0], ["M7", 557.264, 70.0], ["M7", 557.264, 110.0], ["M7", 557.264, 150.0], ["M7", 557.264, 190.0], ["M7", 557.264, 230.0], ["M7", 557.264, 270.0], ["M7", 557.264, 310.0], ["M7", 557.264, 350.0], ["M7", 565.904, 30.0], ["M7", 565.904, 70.0], ["M7", 565.904, 110.0], ["M7", 565.904, 150.0], ["M7", 565.904, 190.0], ["M7", 565.904, 230.0], ["M7", 565.904, 270.0], ["M7", 565.904, 310.0], ["M7", 565.904, 350.0], ["M7", 574.544, 30.0], ["M7", 574.544, 70.0], ["M7", 574.544, 110.0], ["M7", 574.544, 150.0], ["M7", 574.544, 190.0], ["M7", 574.544, 230.0], ["M7", 574.544, 270.0], ["M7", 574.544, 310.0], ["M7", 574.544, 350.0], ["M7", 583.184, 30.0], ["M7", 583.184, 70.0], ["M7", 583.184, 110.0], ["M7", 583.184, 150.0], ["M7", 583.184, 190.0], ["M7", 583.184, 230.0], ["M7", 583.184, 270.0], ["M7", 583.184, 310.0], ["M7", 583.184, 350.0], ["M7", 591.824, 30.0], ["M7", 591.824, 70.0], ["M7", 591.824, 110.0], ["M7", 591.824, 150.0], ["M7", 591.824, 190.0], ["M7", 591.824, 230.0], ["M7", 591.824, 270.0], ["M7", 591.824, 310.0], ["M7", 591.824, 350.0], ["M7", 600.464, 30.0], ["M7", 600.464, 70.0], ["M7", 600.464, 110.0], ["M7", 600.464, 150.0], ["M7", 600.464, 190.0], ["M7", 600.464, 230.0], ["M7", 600.464, 270.0], ["M7", 600.464, 310.0], ["M7", 600.464, 350.0], ["M7", 609.104, 30.0], ["M7", 609.104, 70.0], ["M7", 609.104, 110.0], ["M7", 609.104, 150.0], ["M7", 609.104, 190.0], ["M7", 609.104, 230.0], ["M7", 609.104, 270.0], ["M7", 609.104, 310.0], ["M7", 609.104, 350.0], ["M7", 617.744, 30.0], ["M7", 617.744, 70.0], ["M7", 617.744, 110.0], ["M7", 617.744, 150.0], ["M7", 617.744, 190.0], ["M7", 617.744, 230.0], ["M7", 617.744, 270.0], ["M7", 617.744, 310.0], ["M7", 617.744, 350.0], ["M7", 626.384, 30.0], ["M7", 626.384, 70.0], ["M7", 626.384, 110.0], ["M7", 626.384, 150.0], ["M7", 626.384, 190.0], ["M7", 626.384, 230.0], ["M7", 626.384, 270.0], ["M7", 626.384, 310.0], ["M7", 626.384, 350.0], ["M7", 635.024, 30.0], ["M7", 635.024, 70.0], ["M7", 635.024, 110.0], ["M7", 635.024, 150.0], ["M7", 635.024, 190.0], ["M7", 635.024, 230.0], ["M7", 635.024, 270.0], ["M7", 635.024, 310.0], ["M7", 635.024, 350.0], ["M7", 643.664, 30.0], ["M7", 643.664, 70.0], ["M7", 643.664, 110.0], ["M7", 643.664, 150.0], ["M7", 643.664, 190.0], ["M7", 643.664, 230.0], ["M7", 643.664, 270.0], ["M7", 643.664, 310.0], ["M7", 643.664, 350.0], ["M7", 652.304, 30.0], ["M7", 652.304, 70.0], ["M7", 652.304, 110.0], ["M7", 652.304, 150.0], ["M7", 652.304, 190.0], ["M7", 652.304, 230.0], ["M7", 652.304, 270.0], ["M7", 652.304, 310.0], ["M7", 652.304, 350.0], ["M7", 660.944, 30.0], ["M7", 660.944, 70.0], ["M7", 660.944, 110.0], ["M7", 660.944, 150.0], ["M7", 660.944, 190.0], ["M7", 660.944, 230.0], ["M7", 660.944, 270.0], ["M7", 660.944, 310.0], ["M7", 660.944, 350.0], ["M7", 669.584, 30.0], ["M7", 669.584, 70.0], ["M7", 669.584, 110.0], ["M7", 669.584, 150.0], ["M7", 669.584, 190.0], ["M7", 669.584, 230.0], ["M7", 669.584, 270.0], ["M7", 669.584, 310.0], ["M7", 669.584, 350.0], ["M7", 678.224, 30.0], ["M7", 678.224, 70.0], ["M7", 678.224, 110.0], ["M7", 678.224, 150.0], ["M7", 678.224, 190.0], ["M7", 678.224, 230.0], ["M7", 678.224, 270.0], ["M7", 678.224, 310.0], ["M7", 678.224, 350.0], ["M7", 686.864, 30.0], ["M7", 686.864, 70.0], ["M7", 686.864, 110.0], ["M7", 686.864, 150.0], ["M7", 686.864, 190.0], ["M7", 686.864, 230.0], ["M7", 686.864, 270.0], ["M7", 686.864, 310.0], ["M7", 686.864, 350.0], ["M7", 695.504, 30.0], ["M7", 695.504, 70.0], ["M7", 695.504, 110.0], ["M7", 695.504, 150.0], ["M7", 695.504, 190.0], ["M7", 695.504, 230.0], ["M7", 695.504, 270.0], ["M7", 695.504, 310.0], ["M7", 695.504, 350.0], ["M7", 704.144, 30.0], ["M7", 704.144, 70.0], ["M7", 704.144, 110.0], ["M7", 704.144, 150.0], ["M7", 704.144, 190.0], ["M7", 704.144, 230.0], ["M7", 704.144, 270.0], ["M7", 704.144, 310.0], ["M7", 704.144, 350.0], ["M7", 712.784, 30.0], ["M7", 712.784, 70.0], ["M7", 712.784, 110.0], ["M7", 712.784, 150.0], ["M7", 712.784, 190.0], ["M7", 712.784, 230.0], ["M7", 712.784, 270.0], ["M7", 712.784, 310.0], ["M7", 712.784, 350.0], ["M7", 721.424, 30.0], ["M7", 721.424, 70.0], ["M7", 721.424, 110.0], ["M7", 721.424, 150.0], ["M7", 721.424, 190.0], ["M7", 721.424, 230.0], ["M7", 721.424, 270.0], ["M7", 721.424, 310.0], ["M7", 721.424, 350.0], ["M7", 730.064, 30.0], ["M7", 730.064, 70.0], ["M7", 730.064, 110.0], ["M7", 730.064, 150.0], ["M7", 730.064, 190.0], ["M7", 730.064, 230.0], ["M7", 730.064, 270.0], ["M7", 730.064, 310.0], ["M7", 730.064, 350.0], ["M7", 738.704, 30.0], ["M7", 738.704, 70.0], ["M7", 738.704, 110.0], ["M7", 738.704, 150.0], ["M7", 738.704, 190.0], ["M7", 738.704, 230.0], ["M7", 738.704, 270.0], ["M7", 738.704, 310.0], ["M7", 738.704, 350.0]]
