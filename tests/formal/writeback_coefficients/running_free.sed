s/ -set in_running\.q 0//
s/ -set in_sector_open\.q 0 -set in_settings_follow\.q 1//
