#include "hdrm_model.h"

#include <stdio.h>
#include <stdlib.h>
#include <string.h>

#define MAX_SETS 16

static void usage(void)
{
    fprintf(stderr, "usage: hdrm_model --regs R.hex [--regs R2.hex ...] --in I.hex --out O.hex [--dump DIR]\n");
}

int main(int argc, char **argv)
{
    struct hdrm_regs sets[MAX_SETS];
    int set_count = 0;
    const char *in_path = NULL, *out_path = NULL, *dump_dir = NULL;
    struct hdrm_quad *in;
    struct hdrm_out_quad *out;
    int *errors;
    int stripe_count, i;
    long in_count, out_count;

    for (i = 1; i < argc; i++) {
        if (i + 1 >= argc) {
            usage();
            return 2;
        }
        if (strcmp(argv[i], "--regs") == 0) {
            if (set_count == MAX_SETS) {
                fprintf(stderr, "hdrm_model: at most %d register sets\n", MAX_SETS);
                return 2;
            }
            hdrm_regs_clear(&sets[set_count]);
            if (hdrm_read_regs(argv[++i], &sets[set_count])) {
                fprintf(stderr, "hdrm_model: cannot read %s\n", argv[i]);
                return 1;
            }
            set_count++;
        } else if (strcmp(argv[i], "--in") == 0) {
            in_path = argv[++i];
        } else if (strcmp(argv[i], "--out") == 0) {
            out_path = argv[++i];
        } else if (strcmp(argv[i], "--dump") == 0) {
            dump_dir = argv[++i];
        } else {
            usage();
            return 2;
        }
    }
    if (set_count == 0 || !in_path || !out_path) {
        usage();
        return 2;
    }

    in_count = hdrm_read_in(in_path, &in);
    if (in_count < 0) {
        fprintf(stderr, "hdrm_model: cannot read %s\n", in_path);
        return 1;
    }
    out_count = hdrm_run(sets, set_count, in, in_count, &out, &errors, &stripe_count, dump_dir);
    if (out_count < 0) {
        fprintf(stderr, "hdrm_model: merge failed\n");
        return 1;
    }
    if (hdrm_write_out(out_path, NULL, out, out_count)) {
        fprintf(stderr, "hdrm_model: cannot write %s\n", out_path);
        return 1;
    }

    for (i = 0; i < stripe_count; i++)
        if (errors[i])
            fprintf(stderr, "hdrm_model: stripe %d shaped, status bits %02X\n", i, errors[i]);
    printf("hdrm_model: %ld input quads, %d stripes, %ld output quads\n", in_count, stripe_count, out_count);
    free(in);
    free(out);
    free(errors);
    return 0;
}
