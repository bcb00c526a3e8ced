s/for (int tower = 0; tower < 8; tower++)/for (int tower = 0; tower < 7; tower++)/
