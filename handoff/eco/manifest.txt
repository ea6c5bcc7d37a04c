# S2AC partition abstract, eco revision
# Written by scripts/handoff. Each line after the header is one file:
# path, bytes, sha256, modified, source, use
build /var/cache/wt-build/lead-eco-a
build_commit b582e20
checkout_commit 0a6823c59e7c
collected 2026-12-25T01:25:05Z

s2ac_bank/s2ac_bank.lef 29819 70996537879cff21bb09218919b3fac7ba895668bf383fcd35ae62389ce68831 2026-12-25T01:15:08Z /var/cache/wt-build/lead-eco-a/eco/s2ac_bank/s2ac_bank.lef abstract
s2ac_bank/s2ac_bank_slow.lib 136262 7b8b6a02f6fe3ef53c78600a2a2483cf634f9ca904fae2db672a67540b7e4aaf 2026-12-25T01:15:05Z /var/cache/wt-build/lead-eco-a/eco/s2ac_bank/s2ac_bank_slow.lib corner=ss
s2ac_bank/s2ac_bank_fast.lib 135924 4b4ef4f64ea635eef4ab730e7b1243619231ce118bf6ffbb79388fa080dc9adb 2026-12-25T01:15:33Z /var/cache/wt-build/lead-eco-a/eco/s2ac_bank/s2ac_bank_fast.lib corner=ff
s2ac_bank/s2ac_bank_typical.lib 136017 84c09ab89a6068ee6f2bddf36ad88ca78e84d2cd39994c8fd7192fb5e5ea8058 2026-12-25T01:15:55Z /var/cache/wt-build/lead-eco-a/eco/s2ac_bank/s2ac_bank_typical.lib corner=tt
