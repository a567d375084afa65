// Every instance draws from its own stream, seeded by +seed and its path.
integer random_state;

task seed_random(input string name);
    integer index;
    begin
        if (!$value$plusargs("seed=%d", random_state))
            random_state = 1;
        for (index = 0; index < name.len(); index = index + 1)
            random_state = random_state * 31 + {24'd0, name[index]};
    end
endtask

// Uniform in [-1, 1)
function real uniform();
    uniform = $itor($random(random_state)) / 2147483648.0;
endfunction

function integer plusarg_or(input string name, input integer fallback);
    integer value;
    begin
        if ($value$plusargs({name, "=%d"}, value))
            plusarg_or = value;
        else
            plusarg_or = fallback;
    end
endfunction
