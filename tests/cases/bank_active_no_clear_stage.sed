s/ || add_update || add_drain;/ || add_update;/
