# S2AC partition abstract, eco revision
# Written by scripts/handoff. Each line after the header is one file:
# path, bytes, sha256, modified, source, use
build /var/cache/s2ac-build
build_commit 97d347073cbc
checkout_commit 97d347073cbc-dirty
collected 2026-12-27T22:03:56Z

s2ac_bank/s2ac_bank.lef 29820 61ce7c93d8b37a8f97e4be09d685692096dae0f71ed70e6a707d8e991a55abeb 2026-12-27T22:02:13Z /var/cache/s2ac-build/eco/s2ac_bank/s2ac_bank.lef abstract
s2ac_bank/s2ac_bank_slow.lib 136262 53d21ef2ff64f4ee5845d19360fe0a734734848ae70937a910d10090d4b13091 2026-12-27T22:02:11Z /var/cache/s2ac-build/eco/s2ac_bank/s2ac_bank_slow.lib corner=ss
s2ac_bank/s2ac_bank_fast.lib 135924 eebd4448c030b2b0bd6572bb59c30c2d66600bd334280bdf8e777baedf10ccd0 2026-12-27T22:02:24Z /var/cache/s2ac-build/eco/s2ac_bank/s2ac_bank_fast.lib corner=ff
s2ac_bank/s2ac_bank_typical.lib 136017 63a995ad7bacc50fa58ea2c8da844e151957ec268f632b548c5bd8582a168526 2026-12-27T22:02:36Z /var/cache/s2ac-build/eco/s2ac_bank/s2ac_bank_typical.lib corner=tt
