// Gray code conversion functions, included inside a module.
function [31:0] bin_to_gray;
    input [31:0] bin;
    bin_to_gray = bin ^ (bin >> 1);
endfunction

function [31:0] gray_to_bin;
    input [31:0] gray;
    integer bit_index;
    begin
        gray_to_bin[31] = gray[31];
        for (bit_index = 30; bit_index >= 0; bit_index = bit_index - 1)
            gray_to_bin[bit_index] = gray_to_bin[bit_index + 1] ^ gray[bit_index];
    end
endfunction
